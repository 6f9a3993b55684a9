Release 1.0
===========

Release 1.0 of ``tmc_top`` is commit ``d1cc753``.
Run ``release_1_0`` made it from a clean clone of that commit, with ``build`` linked to an empty folder under ``/var/cache``:

::

   git clone <repository> main && cd main && ln -sfn /var/cache/rel_build build
   make THREADS=8 signoff

``make signoff`` rebuilt every stage from RTL to GDS and the hand-off views, ran ``signoff run signoff/tmc_top.toml --release`` and then every own check on the final layout.
The whole target took 38.9 minutes: 6 minutes to the hand-off views, 31 minutes of sign-off and 3 minutes of own checks.
The layout and the four delivered views came out identical, byte for byte, to those of run ``signoff_scan_order`` and to the committed ``views/``.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        14 of 14 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  slack        42 of 42 items passed, 592 s
   PASS  lvs          7 of 7 items passed, 740 s
   PASS  gatesim      20 of 20 items passed, 1365 s
   PASS  rtl          7 of 7 items passed, 1717 s
   PASS  ir           2 of 2 items passed, 1760 s
   PASS  mutants      2 of 2 items passed, 1829 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmc_top: 30 passed; not applicable: frozen, antenna, levels, faults

The lines above are a selection; the run passed every one of its 30 checks and found none of the four others applicable (nothing frozen, no antenna rules in the kit, no hardened block, no listed fault).
The record check found all 20 recorded figures within 2% of ``runs/signoff.csv``.

==============================  =======================================
figure                          value
==============================  =======================================
setup slack, SS                 +53.0 ps (shift mode +531.6 ps)
hold slack, FF / TT / SS        +2.4 / +9.3 / +19.0 ps, both modes
placed cells                    44,264 standard cells, 17 macros
cell area                       7,821.1 um2 (54.7% of the core routed)
die                             318.60 x 79.65 um (25,376.5 um2)
wire length                     344,608 um, 0 router violations
workload power                  74.53 mW, of which 68.38 mW in the SRAMs
static drop                     2.33% VDD, 1.94% VSS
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
``equiv``                  proved equal, final netlist against the RTL, ``scan_en`` at 0
``check-floorplan``        pass, outline as frozen, utilization 51.93% at the floorplan
``check-floorplan-bad``    fails as it must, the frozen-outline finding among the expected ones
``scan-sim``               SCAN PASS, 16 chains of the final netlist in the order of ``scan_chains_tree.tsv``
``scan-sim-broken``        fails as it must (``SCAN FAIL: 1 chains``)
``xcheck``                 XCHECK PASS on the RTL and on the final netlist, 946 core and 234 hclk samples
``xcheck-broken``          fails as it must (``cand_valid`` unknown at 30 ns)
``check-slvt``             pass, SLVT 1,341 of 44,264 cells (3.03%)
``check-slvt-bad``         fails as it must (26.00%)
``check-gds-layers``       pass, no shape above M7 in 170 cells
``check-gds-layers-bad``   fails as it must (3 shapes above M7)
``check-abstract``         pass, 362 signal pins on their edges, 352 supply pins, nothing above M7
``check-abstract-bad``     fails as it must
``integration-trial``      pass, every port group within 3 ps of flat timing at SS, TT and FF
``integration-trial-bad``  fails as it must (``stub0_data[19]`` timed flat but not in the model)
=========================  ==========================================================================

Correction: the ``equiv`` row of this run proved ``3_1_gpl.v``, the netlist of global placement that the CI flow proves, and not the final netlist, because ``make signoff`` passed no netlist to the check. Release 1.1 passes the final netlist (run ``release_1_1``).

Not part of this run
--------------------

- CI (``.ci/run``, ``make ci``) ran on a clean clone of ``bbf2207`` with an empty ``HOME`` and a bare environment: 19 passed, 0 failed, in 19.0 minutes. The commits up to ``d1cc753`` change only the README.
- ``make survivor-proofs`` (the proofs of the surviving mutants, 13 to 25 minutes) and ``make bridge-mutant-proof`` (undecided, fails) are outside ``make signoff``.
- The DRC deck ran on 52 of the 256 windows in this run; further draws on the same layout are in ``drc_windows``.

Rebuilt after release 1.1
-------------------------

Run ``release_1_0_rebuild`` repeated the release from a clean clone checked out at ``d1cc753``, with ``build`` linked to an empty folder and a bare environment, after release 1.1 had landed.
``make THREADS=8 signoff`` ended with ``SIGNOFF PASS tmc_top: 30 passed`` (record 20 of 20, setup +53.0 ps, hold +2.4 ps, 44,264 cells), every own check passed, and the final DEF was identical to that of this run. It took 27.9 minutes, beside three DRC draws of release 1.1.
