# Base layers of the routed block, written by make eco-hash-commit
sha256 68dd58f619e530f2e6042f97745c6d3c6f08ccfdd96db02593e60eec181b388e
components 69712
