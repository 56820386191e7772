# Base layers of the routed block, written by make eco-hash-commit
sha256 4806e6e6f9e4b526a0b97521cf13e1b7a49f421f61b93dee7714ad3c52ed9173
components 69870
