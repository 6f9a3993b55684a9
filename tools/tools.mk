# TOOL COMMANDS
# Every command of the four team tools is named here and nowhere else.

SYNTH_CMD   = gatesyn
PNR_CMD     = laypnr
EQUIV_CMD   = eqcheck

# Synthesis script, run with its settings in the environment
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH_CMD) $(SYNTH_SCRIPT)

# Summary lines of a synthesis log: the size and timing estimate, and how
# many operators followed the choices of an earlier run
SYNTH_SUMMARY = FLOW-040\|FLOW-063

# Place and route: one batch session a stage
PNR_RUN      = $(PNR_CMD) -no_init -no_splash -threads $(THREADS) -exit

# The tree builder spends skew on timing unless its skew is bounded. Port
# registers must stay within 50 ps of the mean arrival, and register clock
# pins within 60 ps of slew at the typical corner. The slow corner's 60 ps
# gave 43.6 ps at the typical one on release 2.1; the base of release 1.2 is
# built with the 45 ps of release 1.1 (CTS_MAX_SLEW).
CTS_MAX_SLEW ?= 60
PNR_CTS_ARGS = -max_skew 40 -max_slew $(CTS_MAX_SLEW)

# Extraction into the timer and repair on routed wires, for the ECO stage
PNR_ECO_HOOK = tools/pnr_eco.tcl

# Equivalence: the reference is written by synthesis from the RTL
EQUIV_REF    = $(SYNTH_CMD) ref
EQUIV_RUN    = $(EQUIV_CMD) --config

TOOL_VERSIONS = $(SYNTH_CMD) --version; $(PNR_CMD) -version; $(EQUIV_CMD) --version

# Equivalence check of a flow netlist against the RTL
EQUIV_SCRIPT = tools/equiv.sh

# The configuration bridge with a patch applied against the RTL bridge, from reset
BRIDGE_EQUIV_SCRIPT = tools/bridge_equiv.sh

# Equivalence of a mutated module against the RTL module, in both directions
MUTANT_EQUIV_SCRIPT = tools/mutant_equiv.sh

# Messages of the place-and-route tool for a constraint that matches nothing
PNR_UNMATCHED_SDC = \[WARNING STA-[0-9]+\] .*( not found\.|does nothing)

# Scan shift simulation of the placed netlist
SIM_CMD  = poppy
SCAN_SIM = $(SIM_CMD) sim -nospecify --top tmc_scan_tb --threads $(THREADS)

# Choices of a second synthesis run like release 1.1, from those of release
# 1.1 and of a first run of the changed RTL
LIKE_CHOICES = python3 tools/like_choices.py
