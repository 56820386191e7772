# Base layers of the routed block, written by make eco-hash-commit
sha256 15dbcc257643b15475ef27a0f302dd89803f59f1300aae5cc9784a0a7c79d6e9
components 60391
