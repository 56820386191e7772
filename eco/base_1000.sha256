# Base layers of the routed block, written by make eco-hash-commit
sha256 e5576e57a8ad25e61bc96a149001621733aa55da57284eb303a1b74179679592
components 69712
