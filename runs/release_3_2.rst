Release 3.2
===========

Release 3.2 balances the core clock tree of both parts by branch (record ``clock_balance``) and lays them out anew from the RTL of release 3.1: ``tmc_top`` on the floorplan of release 1.2, and the derivative ``tmc_top_h8`` on its own outline.

Run
---

Run ``release_3_2``: a clean clone of commit ``e0325dd``, ``build`` linked to an empty folder, in a bare environment::

  env -i PATH=$PATH HOME= TERM=dumb bash -c 'time make THREADS=8 signoff'

``make signoff`` rebuilt the final layout of release 1.2 (the start of ``tmc_top``'s frozen check), laid out ``tmc_top``, built its views, ran ``signoff run signoff/tmc_top.toml --release`` and every own check, then did the same for the derivative.
It took 75.3 minutes and ended without error::

   SIGNOFF PASS tmc_top: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS tmc_top_h8: 30 passed; not applicable: frozen, antenna, levels, faults

The clone had no copy of the locked limits beside it when ``tmc_top``'s part ran, so sign-off found no lock to compare and gave ``lock`` as not applicable.
The limits were copied beside the clone before the derivative's part, whose ``lock`` passed (3 of 3), and ``tmc_top``'s sign-off was then run again alone on the same build with the release bars::

   SIGNOFF PASS tmc_top: 31 passed; not applicable: antenna, levels, faults

``record`` passed 20 of 20 in both, ``frozen`` 4 of 4 for ``tmc_top`` (ports, pins, pin order and outline of release 1.2), ``goals`` 6 of 6 and 6 of 6 with the new skew goals, and ``rebuilt`` 4 of 4 and 7 of 7: the committed views, which the working runs built, equal the ones just built.
The final DEFs of both parts equal those of the working runs byte for byte, so the pictures and the sign-off record of those runs are this layout's.
Every own check passed on each part, 23 each (46 lines of ``own check ...: pass``).

CI (``.ci/run``) on a clean clone of ``6c99a2d``, which has the flow and settings of the release, passed: 30 passed, 0 failed, 37.6 minutes beside the derivative's working sign-off.

Figures
-------

=====================================  ========================  ========================
figure                                 ``tmc_top``               ``tmc_top_h8``
=====================================  ========================  ========================
setup slack, SS, functional            +54.4 ps                  +78.6 ps
hold slack, FF                         +2.3 ps                   +0.6 ps
shift mode, setup slack SS             +399.8 ps                 +454.8 ps
placed cells                           43,230                    47,997
cell area                              7,832.3 um2               8,627.0 um2
core_clk skew, SS / TT / FF            22.3 / 24.6 / 26.9 ps     22.9 / 20.7 / 22.7 ps
mean register insertion delay, SS      221.4 ps                  241.4 ps
clock network power                    2.51 mW                   2.79 mW
power, workload, TT                    74.80 mW                  83.42 mW
static drop, VDD / VSS                 2.33% / 1.94%             2.34% / 1.95%
mutants, all / control                 28 of 30, 19/20           29 of 30, 19/20
lines / branches covered               99.6% / 98.8%             99.6% / 98.8%
=====================================  ========================  ========================

Against release 3.1 the skew at SS fell from 44.5 to 22.3 ps and from 36.9 to 22.9 ps, clock power rose by 0.12 and 0.03 mW, and hold at FF fell from +4.9 to +2.3 ps and from +1.3 to +0.6 ps.

Not run
-------

- Only the default DRC draw of each sign-off run (52 of the 256 windows of ``tmc_top``, 62 of the 306 of the derivative).
- ``make survivor-proofs``, the ``--seed 11`` probe of mutants and ``make spare-eco-trial`` on the new layouts.
