# Base layers of the routed block, written by make eco-hash-commit
sha256 1b732d01aa07d113221ef2f83f4308a7474a13faaac73cd005eb83674e97cc32
components 70919
