# Base layers of the routed block, written by make eco-hash-commit
sha256 32c96782e550e6c3524e861647d9f502beb1237d1355c6386a6274dac9fed45d
components 69425
