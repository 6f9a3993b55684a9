# Release 1.2: the metal-only change of STATION_MASK on the layout of release
# 1.1, proved against the synthesized RTL of release 1.2
include = "signoff/tmc_top.common.toml"
name = "tmc_top"

# The RTL of release 1.2 is that of this commit with the array and the output
# row that releases 1.1 and 1.2 had (eco/rtl_1_2).
design = "designs/tmc_top_1_2.json"

# The equivalence check compares the routed netlist, whose unchanged logic
# keeps the gates of release 1.1, with the new RTL synthesized like release
# 1.1 (make like-synth, every operator built as in release 1.1). Its prover
# needs longer than the default time-outs on the products of the
# multiply-accumulate cells (82 registers undecided at 1, all proved in
# 17 minutes at 16), so every tool's time-out is multiplied by 48, which
# leaves room for a loaded machine.
patience = 48

[files]
synth = "build/tmc_top_like/1_synth.v"
def = "build/tmc_top_eco/7_1_metal.def"
gds = "build/tmc_top_eco/7_1_metal.gds"

# BASE LAYERS AND UPPER MASKS
# Only wires and vias on M1 to M4 (V3 and below) may differ from the routed
# layout of release 1.1, which make signoff rebuilds from its RTL.
[frozen]
start = "build/tmc_top_1_1/6_1_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "release 1.2 adds STATION_MASK in metal only, on the spare cells of release 1.1"

# DELIVERED VIEWS
# The abstract and timing models in views/ must equal those that make handoff
# has just built from this layout.
[[rebuilt]]
committed = "views/tmc_top.lef"
built = "build/tmc_top_eco/handoff/tmc_top.lef"

[[rebuilt]]
committed = "views/tmc_top_*.lib"
built = "build/tmc_top_eco/handoff/tmc_top_*.lib"
