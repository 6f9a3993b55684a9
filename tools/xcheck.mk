# Four-state reset check of the RTL and the placed netlist. Specify blocks are
# off, because the netlist runs with the kit's cell models and no delays.
XCHECK_SIM = $(SIM_CMD) sim -nospecify --top tmc_xcheck_tb --threads 4
