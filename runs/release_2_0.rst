Release 2.0
===========

Release 2.0 lays out the RTL of release 1.2 anew with the clock tree of the specification's section Clocking, on the outline, pins and pin order of release 1.2.

Run
---

Run ``release_2_0``: a clean clone of commit ``c923b8c``, ``build`` linked to an empty folder, in a bare environment::

  env -i PATH=$PATH HOME= TERM=dumb bash -c 'time make THREADS=8 signoff'

``make signoff`` rebuilt the base layers of release 1.2 from ``eco/rtl_1_1`` with the settings of release 1.1 (``FLOW_RELEASE=1.1``) and made its metal-only change, which gives the start of the frozen check; then synthesized the RTL, laid out release 2.0, built its hand-off views, ran ``signoff run signoff/tmc_top.toml --release`` and every own check.
It took 17.6 minutes and ended with exit code 0.
The final DEF is identical to the layout of the candidate run in the working tree, and sign-off's ``rebuilt`` check found the four committed views equal to the ones just built.
Later commits change the records, the documents, the review scripts and ``make clock-study``'s census option; none touches the RTL, constraints or layout flow.

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  crossings    10 of 10 items passed, 109 s
   PASS  bench        16 of 16 items passed, 112 s
   PASS  macros       15 of 15 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  electrical   13 of 13 items passed, 168 s
   PASS  corners      11 of 11 items passed, 175 s
   PASS  slack        42 of 42 items passed, 176 s
   PASS  frozen       4 of 4 items passed, 183 s
   PASS  routing      6 of 6 items passed, 322 s
   PASS  lvs          7 of 7 items passed, 332 s
   PASS  exceptions   3 of 3 items passed, 438 s
   PASS  constrained  19 of 19 items passed, 438 s
   PASS  clocks       16 of 16 items passed, 438 s
   PASS  sdc          21 of 21 items passed, 438 s
   PASS  power        4 of 4 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 461 s
   PASS  drc          3 of 3 items passed, 542 s
   PASS  ir           2 of 2 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 588 s
   PASS  rtl          7 of 7 items passed, 687 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmc_top: 31 passed; not applicable: antenna, levels, faults

The frozen check held ports, pins, pin order and outline against the final layout of release 1.2 with 0 changes each.
``record`` compared the run with the figures of release 1.2 in ``runs/signoff.csv`` (setup 0.056 against 0.049 ns, power 75.29 against 74.78 mW, cell area 7,962.3 against 7,981.1 um2, all within the bars); the file now holds the figures of this run.
The own checks of ``make signoff`` all passed: the proof of the final netlist against the RTL (the 275 clock gate copies merged into their gates after the check of their inputs, both resets named, proved equal) and its failing copy ``equiv-merge-bad``, the floorplan, scan shift of all 16 chains (0 mismatches), the four-state reset check, SLVT share (2.31%), GDS layers, the abstract, the integration trial (28 group checks within 3 ps of flat timing at each corner) and the spare census (worst distance 29.16 um, AO21x1), each beside the input that must fail.

Figures
-------

=====================================================  ====================  ====================
figure                                                 release 1.2           release 2.0
=====================================================  ====================  ====================
setup slack, SS / TT / FF                              +49.3 / +311.6 /      +56.0 / +324.4 /
                                                       +351.4 ps             +375.8 ps
hold slack, FF / TT / SS                               +7.4 / +13.4 /        +6.8 / +12.9 /
                                                       +27.0 ps              +23.9 ps
setup slack, shift mode, SS                            +429.9 ps             +536.8 ps
hold buffers (``flow/buffer_census.py``)               4,200                 2,061
hold chains at ``D`` pins (chains, buffers)            2,104, 3,269          627, 1,000
core_clk skew, SS, extracted: own script / sign-off    33.9 / 34.7 ps        44.7 / 40.8 ps
mean register arrival, SS: own script / sign-off       264.2 / 242.3 ps      241.7 / 223.2 ps
clock network power, workload, TT                      2.544 mW              3.066 mW
power, workload, TT                                    74.78 mW              75.29 mW
standard cell area with 856 spares                     7,981.1 um2           7,962.3 um2
placed cells (no taps or fill)                         45,966                44,559
clock gates (gates and copies)                         197                   472
wire length                                            347,210 um            350,822 um
static drop, VDD / VSS                                 2.34% / 1.94%         2.29% / 1.94%
SLVT share                                             2.7%                  2.31%
line and branch coverage                               99.6% / 98.8%         99.6% / 98.8%
mutants, all / control                                 28 of 30, 20 of 20    28 of 30, 20 of 20
RTL check points on random cycles                      445 of 36,991         640 of 36,989
=====================================================  ====================  ====================

The own-script figures come from ``make clock-study`` on both layouts (record ``clock_study`` for release 1.2); the sign-off figures of release 1.2 from run ``signoff_base12`` (``--only power,clocks`` on its layout) and run ``release_1_2_r3``.

Against the targets of release 2.0, hold buffers (at most 2,100), insertion delay, cell area and setup slack (at least +40 ps) are met.
The skew bound of 25 ps is missed, and skew is above that of release 1.2 by both measures; the clock network power is 0.52 mW above that of release 1.2.
The record ``clock_tree_2_0`` gives the attempts at both and what limits them.
