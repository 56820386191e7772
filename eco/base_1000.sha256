# Base layers of the routed block, written by make eco-hash-commit
sha256 f1a1c1ef49f4aa8b12bbdfe75c6ddb0fe04c4eb574aea60a1df712f6f2d53c88
components 69635
