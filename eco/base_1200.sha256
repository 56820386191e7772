# Base layers of the routed block, written by make eco-hash-commit
sha256 be1251d50189f25aabd68f599500744623b86fe709475ee8425f7b3c9e49ef36
components 69901
