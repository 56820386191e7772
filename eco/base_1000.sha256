# Base layers of the routed block, written by make eco-hash-commit
sha256 46c747de7408f35470117e138d97f4167a8975fe1cb105110caaf430d89a0d90
components 68037
