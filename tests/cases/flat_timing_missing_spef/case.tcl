# the node store's parasitics point at a file that does not exist
dict set parasitics u_node_store [file join $inputs cde_node_store_missing.spef]
