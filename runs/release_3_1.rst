Release 3.1
===========

Release 3.1 repairs how the asynchronous fall of ``core_rst_n`` reaches the logic (record ``core_reset``) and lays out both parts anew: ``tmc_top`` on the floorplan of release 1.2, and the derivative ``tmc_top_h8`` on its own outline.

Run
---

Run ``release_3_1``: a clean clone of commit ``b955a2e``, ``build`` linked to an empty folder, in a bare environment::

  env -i PATH=$PATH HOME= TERM=dumb bash -c 'time make THREADS=8 signoff'

``make signoff`` rebuilt the final layout of release 1.2 (the start of ``tmc_top``'s frozen check) from the release 1.2 text in ``eco/``, laid out ``tmc_top``, built its views, ran ``signoff run signoff/tmc_top.toml --release`` and every own check, then did the same for the derivative.
It took 67.4 minutes, because a DRC draw of sign-off ran beside it for its first 26 minutes, and ended without error::

   SIGNOFF PASS tmc_top: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tmc_top_h8: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` passed in both (3 of 3), ``record`` 20 of 20 in both, ``frozen`` 4 of 4 for ``tmc_top`` (ports, pins, pin order and outline of release 1.2), and ``rebuilt`` 4 of 4 and 7 of 7: the committed views, which the working runs of the repair built, equal the ones just built, so both layouts are those of the record ``core_reset``.
Every own check passed on each part, 23 each, among them the two new ones, the reach of the core reset on the synthesized netlist and its failure on the RTL of release 3.0.
The equivalence proof merged 81 gate copies on ``tmc_top`` and 158 on the derivative.

The derivative's part, as sign-off printed it::

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  bench        16 of 16 items passed, 165 s
   PASS  crossings    10 of 10 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  slack        48 of 48 items passed, 362 s
   PASS  lvs          7 of 7 items passed, 552 s
   PASS  gatesim      24 of 24 items passed, 916 s
   PASS  drc          3 of 3 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  rtl          7 of 7 items passed, 1202 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

CI (``.ci/run``) on a clean clone of ``6fc5803``, the release commit with one sentence of the interface specification added, passed: 30 passed, 0 failed, 27.9 minutes.

Figures
-------

=====================================  ================  ================
figure                                 ``tmc_top``       ``tmc_top_h8``
=====================================  ================  ================
setup slack, SS, functional            +58.0 ps          +54.8 ps
hold slack, FF                         +4.9 ps           +1.3 ps
shift mode, setup slack SS             +455.3 ps         +413.5 ps
placed cells                           42,522            48,037
cell area                              7,800.0 um2       8,621.7 um2
core_clk skew, SS                      44.5 ps           36.9 ps
power, workload, TT                    74.69 mW          83.36 mW
static drop, VDD / VSS                 2.33% / 1.94%     2.34% / 1.95%
mutants, all / control                 28 of 30, 19/20   29 of 30, 19/20
lines / branches covered               99.6% / 98.8%     99.6% / 98.8%
=====================================  ================  ================

The survivors are the two of earlier releases that ``make survivor-proofs`` proves (``tmc_top``; the valid-bit clear alone on the derivative) and the hclk copy's first ``seen`` flop stuck at 1, which ``make reset-edges`` catches.

Not run
-------

- Only the default DRC draw of each sign-off run (52 of the 256 windows of ``tmc_top``, 62 of the 306 of the derivative) and, on the working layout of ``tmc_top``, seed 1, which was clean; further seeds were stopped to keep memory for this run.
- ``make survivor-proofs``, the ``--seed 11`` probe of mutants and ``make spare-eco-trial`` on the new layouts.
