# Release 3.2: the RTL of release 3.1, laid out anew with its clock tree
# balanced by branch, on the floorplan of release 1.2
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
reason = "release 3.2 is a new full-mask layout, with the RTL of release 3.1 and a clock tree balanced by branch, on the floorplan of release 1.2"

# DELIVERED VIEWS
# The abstract and timing models in views/ must equal those that make handoff
# has just built from this layout.
[[rebuilt]]
committed = "views/tmc_top.lef"
built = "build/tmc_top/handoff/tmc_top.lef"

[[rebuilt]]
committed = "views/tmc_top_*.lib"
built = "build/tmc_top/handoff/tmc_top_*.lib"

# CLOCK SKEW
# The 25 ps bound of the specification is missed. The skew must not exceed
# the 37.3 ps given for that miss (release 2.1).
[[goal]]
figure = "clock_skew_ns"
max = 0.0373
