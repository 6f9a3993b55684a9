Release 3.0
===========

Release 3.0 signs off two parts from one checkout: release 2.1 of ``tmc_top``, whose RTL, layout and views do not change, and the derivative ``tmc_top_h8`` at ``HIDDEN`` = 8 with 19 SRAM macros on its own outline (record ``derivative_h8``, specification section Derivative at HIDDEN = 8).

Run
---

Run ``release_3_0``: a clean clone of commit ``b71c11a``, ``build`` linked to an empty folder, in a bare environment::

  env -i PATH=$PATH HOME= TERM=dumb bash -c 'time make THREADS=8 signoff'

``make signoff`` rebuilt the final layout of release 1.2 (the start of ``tmc_top``'s frozen check), laid out release 2.1, built its views, ran ``signoff run signoff/tmc_top.toml --release`` and every own check, and compared the final DEF with that of run ``release_2_1``.
It then synthesized and laid out the derivative, built its views, ran ``signoff run signoff/tmc_top_h8.toml --release`` and every own check on its final layout.
It took 33.3 minutes and ended with exit code 0::

   SIGNOFF PASS tmc_top: 31 passed; not applicable: antenna, levels, faults
   release 2.1: build/tmc_top/6_1_eco.def is the final layout of run release_2_1
   SIGNOFF PASS tmc_top_h8: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` passed in both (3 of 3), ``record`` 20 of 20 in both, ``frozen`` 4 of 4 for ``tmc_top`` (ports, pins, pin order and outline of release 1.2), and ``rebuilt`` 4 of 4 and 7 of 7: the committed views of both parts equal the ones just built.
Every own check passed on each part, 21 each: the equivalence checker's proof of the final netlist against the RTL (``tmc_top_h8`` with its 152 unit gate copies merged) and its bad copy, floorplan, scan shift of all 16 chains, the four-state check on RTL and final netlist with its two bad copies, SLVT, GDS layers, abstract, integration trial, spare census and supply feed, each beside the input that must fail.

The derivative's part, as sign-off printed it::

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  bench        16 of 16 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  slack        42 of 42 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 303 s
   PASS  gatesim      24 of 24 items passed, 497 s
   PASS  power        4 of 4 items passed, 543 s
   PASS  routing      6 of 6 items passed, 544 s
   PASS  drc          3 of 3 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 621 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  rtl          7 of 7 items passed, 690 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The derivative's final DEF and GDS are identical to those of the working tree on which its record (run ``h8_record``) and its further DRC draws ran, and its seven committed views to the ones the release built.

A first release run at ``f99df19`` was stopped: ``make signoff`` exported the ``HIDDEN`` of ``tmc_top`` to its derivative part, which then built ``tmc_top_h8`` at 6 in ``build/tmc_top_h8_hidden6`` and failed its spare census.
The level now sets ``HIDDEN`` when an outer make of the other level has exported it (``b71c11a``).
That run's ``tmc_top`` part had passed as above.

Figures
-------

=========================================  ========================  ========================
figure                                     ``tmc_top`` (2.1)         ``tmc_top_h8``
=========================================  ========================  ========================
setup slack, SS, functional                +52.7 ps                  +54.8 ps
hold slack, FF / TT / SS                   +0.8 / +9.0 / +20.4 ps    +1.3 / +11.1 / +22.1 ps
setup slack, SS, shift                     +490.2 ps                 +505.2 ps
synthesized cells                          38,763                    42,779
placed cells, spares among them            42,764 (856)              48,023 (919)
cell area                                  7,758.8 um2               8,654.7 um2
die                                        318.60 x 79.65 um         335.88 x 83.97 um
core_clk skew, SS                          37.3 ps                   34.4 ps
core_clk mean register arrival, SS         222.9 ps                  253.0 ps
power, workload, TT                        74.51 mW                  83.74 mW
clock network / SRAMs                      2.25 / 68.38 mW           3.17 / 76.43 mW
static drop VDD / VSS                      2.33% / 1.94%             2.33% / 1.95%
line / branch coverage                     99.6% / 98.8%             99.6% / 98.8%
mutants, all / control                     28 of 30 / 20 of 20       29 of 30 / 20 of 20
latency, pairs per event, interval         199, 144, 150             201, 144, 150
=========================================  ========================  ========================

The worst hold path of the derivative at FF is the track input ``trk_data[44]`` to ``u_track_ingest.data_q[44]``, and both drop figures sit at the south-west track SRAM, as on ``tmc_top``.

CI
--

``.ci/run`` on a clean clone of ``399fe44`` (the same tree as ``f99df19`` with a record changed), beside the first release run and a DRC draw: 25 passed, 0 failed, 14.5 minutes.
On a clean clone of ``c1d8fbd``, after the release commit and its records, beside two DRC draws: 25 passed, 0 failed, 9.5 minutes.
The derivative adds five steps: its top against ``rtl/tmc_top.sv``, its model check, its testbench in both simulators and sign-off's lock, design and bench on ``tmc_top_h8``.
