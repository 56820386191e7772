# Base layers of the routed block, written by make eco-hash-commit
sha256 bd0d834bcd869302fa6dc0e5fa6661149d7681cb44a348998fcbf5977978f1bf
components 58529
