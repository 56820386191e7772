# Base layers of the routed block, written by make eco-hash-commit
sha256 fb4078839f0a2bfe59e2f015ce00bb366edf27220ab4acda85aa312f70a0ac52
components 67859
