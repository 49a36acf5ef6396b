# the node store's netlist is left out, so u_node_store has no module
set netlists [lsearch -all -inline -not $netlists *cde_node_store.v]
