# Base layers of the routed block, written by make eco-hash-commit
sha256 f388070bd6deee1b9086f3eb4d68b9091cb964a0dab33e36aa64061330282dc5
components 68465
