# lane clock without port budgets, so every output is an unconstrained endpoint
create_clock -name core_clk -period 1000 [get_ports core_clk]
