# Four-state reset check of the RTL and the placed netlist. Specify blocks are
# off, because the netlist runs with the kit's cell models and no delays.
XCHECK_SIM = $(SIM_CMD) sim -nospecify --top tmc_xcheck_tb --threads 4

# The testbench in the four-state simulator
SIMULATOR_COMMAND = $(SIM_CMD) sim --timescale 1ns/1ps --threads 1
export SIMULATOR_COMMAND
