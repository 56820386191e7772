# Base layers of the routed block, written by make eco-hash-commit
sha256 3216432ad3c562b153e66ad596e12c93330908533562be7dbb04e135f514e9b0
components 69430
