Sign-off of the routed block
============================

``signoff run signoff/tmc_top.toml --record`` on the layout of the ECO stage (``build/tmc_top/6_1_eco.def`` and its GDS), with the track SRAMs in the corners and the grid fed at the M7 strap ends, ended with ``SIGNOFF PASS tmc_top: 28 passed``.
It took 21.6 minutes.
Frozen, antenna, rebuilt, levels, faults and record were not applicable: nothing is frozen, the kit has no antenna rules, no view is listed for rebuilding, no macro is a hardened block, no fault is listed, and this run wrote ``runs/signoff.csv`` rather than comparing with it.

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 176 points of power.sources; VSS at the 176 points of power.sources
   PASS  drc          3 of 3 items passed
         note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_32x46
         note: the deck ran on 52 of the die's 256 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   figures: ... power_mw=74.529 period_ns=1 setup_slack_ns=0.050487 hold_slack_ns=0.005118 ...
   SIGNOFF PASS tmc_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  =====================================================
figure                                 value
=====================================  =====================================================
setup slack, func                      +50.5 ps (SS), +316.2 ps (TT), +355.6 ps (FF)
hold slack, func and shift             +21.5 ps (SS), +12.6 ps (TT), +5.1 ps (FF)
setup slack, shift                     +492.8 ps (SS)
mean register clock arrival, core_clk  243.6 ps (SS), 182.5 ps (TT), 148.3 ps (FF)
mean register clock arrival, hclk      145.1 ps (SS), 107.0 ps (TT), 85.3 ps (FF)
clock skew, port skew, clock slew      28.9 ps, 15.4 ps from the mean, 35.3 ps (TT)
static drop                            2.33% VDD (16.3 mV), 1.94% VSS, both at the south-west track SRAM
power                                  74.5 mW, 68.4 mW of it in the SRAMs
placed cells, cell area, utilization   48,947, 8,101.7 um2, 55.9%
wire length                            332,442 um (M6 72,236 um, M7 19,914 um)
router violations, DRC                 0, 0 (138,300 markers in 12 rules that stock blocks break too)
=====================================  =====================================================

The SRAMs have typical views only, so every path through them, the power and the drop are estimates.
The DRC deck ran on 52 of the 256 windows of the die.
The flow's own figures for the same layout were +39.4 ps of setup and +7.7 ps of hold (three corners, extracted), and a drop of 2.44%, each on the safe side of sign-off's.

The own checks on the final layout (``make signoff`` runs them after the sign-off command) passed: equivalence of the stitched netlist, floorplan and scan targets with the bad input that must fail, scan shift through all 16 chains of the final netlist and the broken chain, the four-state reset check of the RTL and the final netlist with its broken variant, the SLVT share (2.6% of cells) with its bad input, and the layer check of the final GDS with its bad input.
