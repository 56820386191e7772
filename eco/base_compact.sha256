# Base layers of the routed block, written by make eco-hash-commit
sha256 e575868da8ba787b8bbf281ed0a5fa9bed75f2e99894eed0fce49ea2240f43eb
components 59032
