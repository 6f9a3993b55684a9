Release 1.1
===========

Release 1.1 of ``tmc_top`` is commit ``1a0f74c``.
It adds the spare cells of the specification's section Spare cells to release 1.0 and keeps the rest: the frozen outline, the scan order by clock leaf, the clock tree settings and the constraints.
Run ``release_1_1`` made it from a clean clone of that commit, with ``build`` linked to an empty folder under ``/var/cache`` and a bare environment (empty ``HOME``):

::

   git clone <repository> main && cd main && ln -sfn /var/cache/rel11_build build
   make THREADS=8 signoff

``make signoff`` rebuilt every stage from RTL to GDS and the hand-off views, ran ``signoff run signoff/tmc_top.toml --release`` and then every own check on the final layout.
The whole target took 29.5 minutes: 4 minutes to the hand-off views, 23 minutes of sign-off and 2 minutes of own checks, with two DRC draws of ``drc_windows`` running beside it.
The layout, netlist, GDS and the four delivered views came out identical, byte for byte, to those of run ``spares_release`` and to the committed ``views/``.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 133 s
   PASS  bench        14 of 14 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  slack        42 of 42 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 724 s
   PASS  gatesim      20 of 20 items passed, 846 s
   PASS  routing      6 of 6 items passed, 863 s
   PASS  drc          3 of 3 items passed, 1223 s
   PASS  rtl          7 of 7 items passed, 1266 s
   PASS  mutants      2 of 2 items passed, 1290 s
   PASS  ir           2 of 2 items passed, 1390 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmc_top: 30 passed; not applicable: frozen, antenna, levels, faults

The lines above are a selection; the run passed every one of its 30 checks and found none of the four others applicable (nothing frozen, no antenna rules in the kit, no hardened block, no listed fault).
The record check found all 20 recorded figures within 2% of ``runs/signoff.csv``, which run ``spares_release`` wrote.

==============================  =======================================
figure                          value
==============================  =======================================
setup slack, SS                 +49.3 ps (shift mode +506.7 ps)
hold slack, FF / TT / SS        +7.5 / +14.4 / +25.1 ps, both modes
placed cells                    45,966 standard cells (856 spares), 17 macros
cell area                       7,981.1 um2 (55.4% of the core routed)
die                             318.60 x 79.65 um (25,376.5 um2)
wire length                     344,562 um, 0 router violations
workload power                  74.78 mW, of which 68.38 mW in the SRAMs
static drop                     2.34% VDD, 1.94% VSS
DRC                             0 violations in the 52 windows drawn
latency, interval, pairs        199 cycles, 150 cycles, 144 pairs
coverage                        99.6% of lines, 98.8% of branches
mutants                         28 of 30, and 20 of 20 in control logic
==============================  =======================================

Own checks
----------

=========================  ==========================================================================
check                      result
=========================  ==========================================================================
``equiv``                  proved equal, final netlist ``6_1_eco.v`` against the RTL, ``scan_en`` at 0
``check-floorplan``        pass, outline as frozen, utilization 51.93% at the floorplan, 96 spare flops waiting for the chains of the tree stage
``check-floorplan-bad``    fails as it must, the frozen-outline finding among the expected ones
``scan-sim``               SCAN PASS, 16 chains of the final netlist in the order of ``scan_chains_tree.tsv``, chain 15 with 128 flops
``scan-sim-broken``        fails as it must (``SCAN FAIL: 1 chains``)
``xcheck``                 XCHECK PASS on the RTL and on the final netlist, 946 core and 234 hclk samples
``xcheck-broken``          fails as it must (``cand_valid`` unknown at 30 ns)
``check-slvt``             pass, SLVT 1,229 of 45,966 cells (2.67%)
``check-slvt-bad``         fails as it must (26.00%)
``check-gds-layers``       pass, no shape above M7 in 171 cells
``check-gds-layers-bad``   fails as it must (3 shapes above M7)
``check-abstract``         pass, 362 signal pins on their edges, 352 supply pins, nothing above M7
``check-abstract-bad``     fails as it must
``integration-trial``      pass, every port group within 3 ps of flat timing at SS, TT and FF
``integration-trial-bad``  fails as it must (``stub0_data[19]`` timed flat but not in the model)
``check-spares``           pass, 856 spares, worst distance 29.38 um (95th percentile 22.76 um) against 30 um
``check-spares-bad``       fails as it must, with the five expected findings (``spare_g03_INVx2_0 is missing`` among them)
=========================  ==========================================================================

Not part of this run
--------------------

- CI (``.ci/run``, ``make ci``) ran on a clean clone of ``8126b2a`` with an empty ``HOME`` and a bare environment: 19 passed, 0 failed, in 12.8 minutes (run ``ci_release_1_1``). The commits from ``1a0f74c`` to ``8126b2a`` change only the README and the records.
- ``make spare-eco-trial`` (run ``spare_eco_trial``, 14 minutes), ``make survivor-proofs`` and ``make bridge-mutant-proof`` (undecided, fails) are outside ``make signoff``.
- The DRC deck ran on 52 of the 256 windows in this run; further draws on the same layout are in ``drc_windows``.
