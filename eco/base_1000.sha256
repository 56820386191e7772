# Base layers of the routed block, written by make eco-hash-commit
sha256 7a92b5eecae3f4a521d43c68be560c3a2efb51538984aad8e0224965cc054251
components 68518
