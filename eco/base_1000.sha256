# Base layers of the routed block, written by make eco-hash-commit
sha256 eca5a227f15cbb1e7bb293b5d548818319017a809c017cdbc7a01a7f38e63104
components 68710
