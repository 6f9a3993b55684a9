Release 2.1
===========

Release 2.1 clocks the stage registers of the array and of the output row from one gate per unit, as the gating study of release 2.0 decided (record ``gating_study``), and lays the block out anew with the revisited clock tree of the specification's section Clocking (record ``clock_tree_2_1``), on the outline, pins and pin order of release 1.2.

Run
---

Run ``release_2_1``: a clean clone of commit ``3bb1c87``, ``build`` linked to an empty folder, in a bare environment::

  env -i PATH=$PATH HOME= TERM=dumb bash -c 'time make THREADS=8 signoff'

``make signoff`` rebuilt the base layers of release 1.2 from ``eco/rtl_1_1`` with the settings of release 1.1 (``FLOW_RELEASE=1.1``, register clock slew bound 45 ps) and made its metal-only change, which gives the start of the frozen check; then synthesized the RTL, laid out release 2.1, built its hand-off views, ran ``signoff run signoff/tmc_top.toml --release`` and every own check.
It took 19.1 minutes and ended with exit code 0.
The base layers of release 1.2 came out identical to those that ``make eco-metal`` built before the gating change, and the final DEF is identical to the layout of trial ``r21m`` and to that of the ``--record`` run in the working tree; sign-off's ``rebuilt`` check found the four committed views equal to the ones just built.

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  crossings    10 of 10 items passed, 161 s
   PASS  bench        16 of 16 items passed, 169 s
   PASS  macros       15 of 15 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 177 s
   PASS  parasitics   3 of 3 items passed, 211 s
   PASS  electrical   13 of 13 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  slack        42 of 42 items passed, 223 s
   PASS  corners      11 of 11 items passed, 228 s
   PASS  frozen       4 of 4 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 396 s
   PASS  routing      6 of 6 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 527 s
   PASS  exceptions   3 of 3 items passed, 533 s
   PASS  clocks       16 of 16 items passed, 534 s
   PASS  constrained  19 of 19 items passed, 534 s
   PASS  sdc          21 of 21 items passed, 534 s
   PASS  power        4 of 4 items passed, 601 s
   PASS  drc          3 of 3 items passed, 606 s
   PASS  mutants      2 of 2 items passed, 666 s
   PASS  rtl          7 of 7 items passed, 698 s
   PASS  ir           2 of 2 items passed, 718 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmc_top: 31 passed; not applicable: antenna, levels, faults

The frozen check held ports, pins, pin order and outline against the final layout of release 1.2 with 0 changes each.
``record`` compared the run with ``runs/signoff.csv``, which a ``--record`` run on the same layout had written (run ``record_2_1``), and found all 20 figures within 2%.
The own checks of ``make signoff`` all passed: the proof of the final netlist against the RTL (the 78 copies of the two unit gates merged into their gates after the check of their inputs, both resets named, proved equal) and its failing copy ``equiv-merge-bad``, the floorplan, scan shift of all 16 chains (0 mismatches), the four-state reset check with its traffic phase on the final netlist (3,122,947 register samples, none unknown) and both failing copies (``xcheck-broken``, ``xcheck-leak``), SLVT share (1.60%), GDS layers, the abstract, the integration trial (28 group checks within 3 ps of flat timing at each corner) and the spare census (worst distance 28.59 um, AO21x1), each beside the input that must fail.
The mutants check left the two survivors of earlier releases (a valid-bit clear in the stub ingest and a winner-state clear), neither on a register that the gating change touched.
CI (``.ci/run``) on a clean clone of the same commit passed beside the release run (20 passed, 0 failed, 10.9 minutes).

An earlier version of this record named commit ``8ea9c97``, which is wrong.
No log of the run names its commit: sign-off's ``report.json`` lists the checksums of the files it read, and its scripts name only the folder of the clone.
The run's build folder decides it:

- The input stamp of the base synthesis (``build/tmc_top_1_1/stamps/synth.sum``) lists ``eco/rtl_1_2/tmc_mlp_array.sv`` and ``eco/rtl_1_2/tmc_output_layer.sv``. Commit ``3bb1c87`` adds these files, with the checksums in the stamp (``65570ec0...`` and ``ae6ad77b...``), and ``8ea9c97`` has no ``eco/rtl_1_2``.
- The stamp was written at 04:03:32, two seconds after ``3bb1c87`` was committed (04:03:30). The next commit, ``29580f3`` (a change of ``tools/README.rst`` alone), was made at 04:25:12, after sign-off had written its report (04:21:04).


Figures
-------

=====================================================  ====================  ====================  ====================
figure                                                 release 1.2           release 2.0           release 2.1
=====================================================  ====================  ====================  ====================
setup slack, SS / TT / FF                              +49.3 / +311.6 /      +56.0 / +324.4 /      +52.7 / +317.8 /
                                                       +351.4 ps             +375.8 ps             +379.3 ps
hold slack, FF / TT / SS                               +7.4 / +13.4 /        +6.8 / +12.9 /        +0.8 / +9.0 /
                                                       +27.0 ps              +23.9 ps              +20.4 ps
setup slack, shift mode, SS                            +429.9 ps             +536.8 ps             +490.2 ps
hold buffers (``flow/buffer_census.py``)               4,200                 2,061                 1,370
hold chains at ``D`` pins (chains, buffers)            2,104, 3,269          627, 1,000            525, 801
buffered ends parted at the root (ends, buffers)       1,417, 2,122          161, 211              145, 179
core_clk skew, SS, extracted: own script / sign-off    33.9 / 34.7 ps        44.7 / 40.8 ps        38.8 / 37.3 ps
mean register arrival, SS: own script / sign-off       264.2 / 242.3 ps      241.7 / 223.2 ps      243.7 / 222.9 ps
clock network power, workload, TT                      2.544 mW              3.066 mW              2.252 mW
power, workload, TT                                    74.78 mW              75.29 mW              74.51 mW
standard cell area with 856 spares                     7,981.1 um2           7,962.3 um2           7,758.8 um2
placed cells (no taps or fill)                         45,966                44,559                42,764
clock gates on ``core_clk`` (gates and copies)         196                   471                   253
wire length                                            347,210 um            350,822 um            333,481 um
static drop, VDD / VSS                                 2.34% / 1.94%         2.29% / 1.94%         2.33% / 1.94%
line and branch coverage                               99.6% / 98.8%         99.6% / 98.8%         99.6% / 98.8%
mutants, all / control                                 28 of 30, 20 of 20    28 of 30, 20 of 20    28 of 30, 20 of 20
RTL check points on random cycles                      445 of 36,991         640 of 36,989         638 of 36,990
=====================================================  ====================  ====================  ====================

The own-script figures come from ``make clock-study`` on the three layouts, the split of the clock network from ``make gating-study`` (records ``gating_study`` and ``clock_tree_2_1``).

Against the targets of release 2.1:

=====================================================  ====================  ====================  ====================  ====
figure                                                 release 1.2           release 2.0           release 2.1           met
=====================================================  ====================  ====================  ====================  ====
clock network power, workload, TT                      2.544 mW              3.066 mW              2.252 mW              yes
power, workload, TT                                    74.78 mW              75.29 mW              74.51 mW              yes
hold buffers (buffer census, every hold step)          4,200                 2,061                 1,370                 yes
core_clk skew, SS, sign-off                            34.7 ps               40.8 ps               37.3 ps               yes
mean core register insertion delay, SS, sign-off       242.3 ps              223.2 ps              222.9 ps              yes
standard cell area with 856 spares                     7,981.1 um2           7,962.3 um2           7,758.8 um2           yes
setup slack, SS, functional                            +49.3 ps              +56.0 ps              +52.7 ps              yes
=====================================================  ====================  ====================  ====================  ====

The insertion delay is met by 0.3 ps, and the own script, which takes late arrivals with the derate, gives 2 ps more than on release 2.0.
The skew bound of 25 ps stays open.
Hold at FF is met by 0.8 ps, on a path from the array's load bus write data into a weight SRAM's data pin; the flow's own hold session saw it with 3.8 ps, and paths through the SRAMs rest on their typical views.
