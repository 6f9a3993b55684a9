Sign-off from a clean checkout
==============================

``make signoff`` on a clean checkout of commit ``92b9a60``, with ``build`` a link to an empty folder, rebuilt the block from the RTL through synthesis, floorplan, placement, clock tree, routing and the ECO stage to GDS, wrote the hand-off views (the flow with 4 threads, 5.8 minutes), and then ran ``signoff run signoff/tmc_top.toml`` and the project's own checks (8 threads, 26.2 minutes).
The rebuilt layout had the same figures as run ``signoff_final``: 48,947 placed cells, 8,101.7 um2 of cells, flow estimates of +39.4 ps setup and +7.7 ps hold, and 0 router violations.

::

   PASS  slack        42 of 42 items passed, 512 s
   PASS  ir           2 of 2 items passed, 1480 s
   PASS  drc          3 of 3 items passed, 1296 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=74.529 period_ns=1 setup_slack_ns=0.050487 hold_slack_ns=0.005118 timed_endpoints=50332 ...
   SIGNOFF PASS tmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own check equiv: pass
   own check check-floorplan: pass
   own check check-floorplan-bad: pass
   own check scan-sim: pass
   own check scan-sim-broken: pass
   own check xcheck: pass
   own check xcheck-broken: pass
   own check check-slvt: pass
   own check check-slvt-bad: pass
   own check check-gds-layers: pass
   own check check-gds-layers-bad: pass

The record check compared the run's figures with ``runs/signoff.csv`` (written by run ``signoff_final``) and found all 20 within 2%.
Frozen, antenna, rebuilt, levels and faults were not applicable, for the reasons given in ``signoff_final.rst``.

After the ties run was added to the bench (commit ``d3d2866``, RTL and layout unchanged), ``make signoff`` in the same folder found every stage up to date, ran the sign-off command and the own checks again, and ended in 23.9 minutes with

::

   PASS  bench        14 of 14 items passed, 153 s
   PASS  gatesim      20 of 20 items passed, 666 s
   PASS  mutants      2 of 2 items passed, 1283 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passing.

With the SRAM reads after cut accesses added to ``bridge_reset`` (commit ``106b63f``, RTL and layout unchanged), the same command ended in 23.3 minutes with ``SIGNOFF PASS tmc_top: 29 passed`` (bench 14 of 14, gatesim 20 of 20, coverage 99.6% of lines and 98.8% of branches, mutants 28 of 30 and 19 of 20, record 20 of 20), and every own check passing.
