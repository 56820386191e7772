# written by scripts/layout_hash.py: revision 1 of the 1.0 GHz block, built from release 1.3 (commit 4dd844b)
ede5a7b6ff7fc064e2f04827d196cace166a962ecc6802039afa29d1a50db94a  bpc_channel.def
f238c0791f38c45f9c007e4f2ec7caac75747bf78022d0e83fbcc4828af88b0d  bpc_channel.v
1e6d64a61e7c2a04ab1368c66b14b67674b6b329d0120b1191265bc0bde8f03d  bpc_channel.spef
10ca7d9e4e0adde86b15cc2cd0f46446483039ddc19da3e8213c1ffd1f37dbdb  bpc_channel.gds
