# The derivative at HIDDEN 8 (specification, Derivative at HIDDEN = 8): the
# RTL of release 3.1 with HIDDEN set to 8, 19 SRAM macros, laid out on its own
# outline by the flow of release 3.2 (make LEVEL=tmc_top_h8)
include = ["signoff/tmc_top_h8.limits.toml", "signoff/tmc_block.toml", "signoff/tmc_top_h8.feed.toml"]
design = "designs/tmc_top_h8.json"

[files]
synth = "build/tmc_top_h8/1_synth.v"
def = "build/tmc_top_h8/6_1_eco.def"
gds = "build/tmc_top_h8/6_1_eco.gds"

# DELIVERED VIEWS
# The abstract and timing models in views/ must equal those that make handoff
# has just built from this layout.
[[rebuilt]]
committed = "views/tmc_top_h8/tmc_top_h8.lef"
built = "build/tmc_top_h8/handoff/tmc_top_h8.lef"

[[rebuilt]]
committed = "views/tmc_top_h8/tmc_top_h8_*.lib"
built = "build/tmc_top_h8/handoff/tmc_top_h8_*.lib"

# OUTLINE, FIXED AT THE FIRST SYNTHESIS
[[goal]]
figure = "die_area_um2"                   # 335.88 x 83.97 um, 4:1 at 52% starting utilization
min = 28195
max = 28210

# CLOCK SKEW
# The 25 ps bound of the specification is missed. The skew must not exceed
# the 34.4 ps given for that miss (release 3.0).
[[goal]]
figure = "clock_skew_ns"
max = 0.0344
