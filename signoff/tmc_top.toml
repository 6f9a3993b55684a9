# Release 2.1: the RTL of release 1.2 with the clock gating of the
# specification's Clocking section, laid out anew with its clock tree on the
# floorplan of release 1.2
include = "signoff/tmc_top.common.toml"
design = "design.json"

[files]
synth = "build/tmc_top/1_synth.v"
def = "build/tmc_top/6_1_eco.def"
gds = "build/tmc_top/6_1_eco.gds"

# FLOORPLAN OF RELEASE 1.2
# The chip keeps the outline, the ports, their pin shapes and their order of
# release 1.2, whose final layout make signoff rebuilds from its files (the
# base of release 1.1 from its RTL, and the metal-only change on it).
[frozen]
start = "build/tmc_top_eco/7_1_metal.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 is a new full-mask layout, with the clock gating of release 2.1, on the floorplan of release 1.2"

# DELIVERED VIEWS
# The abstract and timing models in views/ must equal those that make handoff
# has just built from this layout.
[[rebuilt]]
committed = "views/tmc_top.lef"
built = "build/tmc_top/handoff/tmc_top.lef"

[[rebuilt]]
committed = "views/tmc_top_*.lib"
built = "build/tmc_top/handoff/tmc_top_*.lib"
