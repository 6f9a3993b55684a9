include = "signoff/tmc_top.common.toml"

[files]
synth = "build/tmc_top/1_synth.v"
def = "build/tmc_top/6_1_eco.def"
gds = "build/tmc_top/6_1_eco.gds"

# DELIVERED VIEWS
# The abstract and timing models in views/ must equal those that make handoff
# has just built from this layout.
[[rebuilt]]
committed = "views/tmc_top.lef"
built = "build/tmc_top/handoff/tmc_top.lef"

[[rebuilt]]
committed = "views/tmc_top_*.lib"
built = "build/tmc_top/handoff/tmc_top_*.lib"
