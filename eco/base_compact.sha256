# Base layers of the routed block, written by make eco-hash-commit
sha256 722102bd19482adef841229bb035e72971ce19d6801e6d81b18a4e7f67797a75
components 59007
