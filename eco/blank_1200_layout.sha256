# written by scripts/layout_hash.py: revision 1 of the 1.2 GHz grade, built from release 1.3 (commit 4dd844b)
e024a15b793d0ad38d38d3da10f7189324c168f866b613bfc8a038e87f2e2fe4  bpc_channel.def
647ed9f6f3027ef33f82786b498ed74eb0b6245d6ac8d39542cea2e4158915f0  bpc_channel.v
0549bada72dfcf18abd5df708f085a30fc560b45eb969470b016507ffe31327d  bpc_channel.spef
48195099bf500a48e18c73418ec09a17cadc3b0b6db5537f1ad2274c8ac9e260  bpc_channel.gds
