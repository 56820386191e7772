# Base layers of the routed block, written by make eco-hash-commit
sha256 885c52f39399775e18070b5612852d2afb77e4c7014d2dc4e1b72c6881448415
components 60201
