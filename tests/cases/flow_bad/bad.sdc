source constraints/tmc_func.sdc

# A constraint on a port that does not exist
set_input_delay 100 -clock core_clk [get_ports no_such_port]

# The hclk clock taken away, so its registers are unconstrained
delete_clock [get_clocks hclk]
