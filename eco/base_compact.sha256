# Base layers of the routed block, written by make eco-hash-commit
sha256 76b1e6c38019b3e31ef2250622dea6114c12a17cf3358dd37f262b0c22bd06b2
components 60049
