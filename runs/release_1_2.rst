Release 1.2
===========

Run ``release_1_2_r3``
----------------------

Run ``release_1_2_r3`` made release 1.2 from a clean clone of commit ``827cb14`` (``build`` linked to an empty folder under ``/var/cache``, bare environment with an empty ``HOME``, ``make THREADS=8 signoff``), 31.5 minutes, with signoff 1.6d, beside three DRC draws at a time:

::

   git clone <repository> main && cd main && ln -sfn /var/cache/rel3_build build
   make THREADS=8 signoff

Against run ``release_1_2_r2`` below it changes two things, and neither touches the layout.
The reference netlist of sign-off's equivalence check is synthesized in two runs (``make like-synth``): the first follows the choices of release 1.1 for 424 of 435 operators, and the second, given the build of release 1.1 for the 14 operators whose keys the change renewed, for all 435.
The own check of the final netlist against the RTL leaves the 92 unused spare flops out of its copy, under a check that each is unread, and takes both resets and the hints of both syntheses.
``signoff/pending`` is empty, and ``make check-open-points`` is no longer among the own checks.

- ``SIGNOFF PASS tmc_top: 31 passed; not applicable: antenna, levels, faults``, with ``--release``.
- ``frozen`` 12 of 12 items: ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the layers V4, M5, V5, M6, V6 and M7 with 0 changes; cells added, removed, resized and moved 0; nets rerouted 122.
- ``equiv`` (1,488 s): 12,005 of 12,005 registers' next states, 84 of 84 outputs, 11,966 registers' clocks and resets and 970 macro inputs proved equal to the synthesized netlist. ``rtl``: 445 of 36,991 compare points rest on 20,000 random cycles.
- ``record`` 20 of 20 within 2%; ``rebuilt`` 4 of 4 (the delivered views equal those just built).
- Figures: setup +49.3 ps SS (+311.6 TT, +351.4 FF), hold +7.4 ps FF (+13.4 TT, +27.0 SS), shift setup +429.9 ps SS, wire 347,210 um, power 74.78 mW, drop 2.34% VDD and 1.94% VSS, cell area 7,981.1 um2, 38,607 cells in the reference netlist.
- The base layout (``6_1_eco.def`` and ``.gds``), the changed layout (``7_1_metal.def``, ``.gds`` and netlist) and the reference netlist came out identical, byte for byte, to those built in the working tree on this machine, and the four views to ``views/``; the changed layout is the one of runs ``release_1_2`` and ``release_1_2_r2``.
- Own checks, all pass: ``equiv`` (the equivalence checker on the final netlist against the RTL of release 1.2: proved equal), ``check-floorplan``, ``scan-sim``, ``xcheck``, ``check-slvt``, ``check-gds-layers``, ``check-abstract``, ``integration-trial``, ``check-spares`` and each one's bad copy, ``equiv-reference``, ``like-choices-bad`` and ``equiv-drop-bad``.

CI (``.ci/run``) on a clean clone of ``07f00c4`` (this commit and the tools README), bare environment: 20 passed, 0 failed, 8.3 minutes, beside three DRC draws (run ``ci_release_1_2_r3``); its sign-off step reported the lock check as not applicable in that run.
Again on a clean clone of ``fc456ea``, after the records and documents of this run: 20 passed, 0 failed, 8.1 minutes, the lock check passing (run ``ci_release_1_2_r3_head``).

Sign-off's verdict lines (notes left out):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 65 s
   PASS  placement    4 of 4 items passed, 67 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  design       14 of 14 items passed, 149 s
   PASS  crossings    10 of 10 items passed, 164 s
   PASS  bench        16 of 16 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  electrical   13 of 13 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 253 s
   PASS  corners      11 of 11 items passed, 255 s
   PASS  macros       15 of 15 items passed, 257 s
   PASS  slack        42 of 42 items passed, 258 s
   PASS  frozen       12 of 12 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 445 s
   PASS  routing      6 of 6 items passed, 616 s
   PASS  exceptions   3 of 3 items passed, 650 s
   PASS  constrained  19 of 19 items passed, 650 s
   PASS  clocks       16 of 16 items passed, 650 s
   PASS  sdc          21 of 21 items passed, 650 s
   PASS  gatesim      24 of 24 items passed, 660 s
   PASS  power        4 of 4 items passed, 718 s
   PASS  drc          3 of 3 items passed, 754 s
   PASS  mutants      2 of 2 items passed, 832 s
   PASS  ir           2 of 2 items passed, 839 s
   PASS  rtl          7 of 7 items passed, 1056 s
   PASS  equiv        6 of 6 items passed, 1488 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmc_top: 31 passed; not applicable: antenna, levels, faults

Runs that led to it, on the same layout in the working tree:

- ``equiv_like_full_p1`` and ``equiv_like_full_p16``: ``signoff run --only equiv`` with copies of the ECO's configuration at 1 and 16 times the time-outs, against the two-run reference: 82 registers undecided (654 s: products of eight multiply-accumulate cells and window features of stations 0 and 3), and every register proved (1,013 s).
- ``equiv_like_full``: the same with the committed configuration (48 times): every register proved, 1,025 s.
- ``own_equiv_release_1_2``: the own equivalence check of the final netlist with the unused spare flops left out: with the hints of the first reference alone and no reset, no answer (no relation between the registers, 745 s); with the hints of the two-run reference alone and both resets at a budget of 1,800 s, no answer (1,215 s); with both hint folders (release 1.1's and the reference's) and both resets at 900 s on a loaded machine, no answer (the search for a relation stopped at its share, 638 s); the same at 1,800 s, proved equal in 60 s in two runs side by side.
- Earlier tries that did not serve: pairing the registers one to one, with the spare flops left out, stops on 7 registers of the reference that nothing reads, and letting unread registers go needs a reset on every register, which the data registers lack (``tools/README.rst``, section Metal-only change).

Run ``release_1_2_r2``
----------------------

Run ``release_1_2_r2`` made release 1.2 again from a clean clone of commit ``0d24129`` (``build`` linked to an empty folder under ``/var/cache``, bare environment, ``make THREADS=8 signoff``), 58.7 minutes, with signoff 1.6d.
Against run ``release_1_2`` below it adds three changes: the reference netlist is the RTL of release 1.2 synthesized like release 1.1 (``make like-synth``, 424 of 435 operators built as in release 1.1), the ECO's configuration multiplies every tool's time-out by 48 (``patience``), and the integration trial takes each port's own reconvergence credit.

- The base layers, the changed layout's DEF and GDS and the four views came out identical to those of the earlier run and to ``views/``.
- Sign-off: ``SIGNOFF FAIL tmc_top (not signed off): 30 passed; failed: equiv``; ``frozen`` 12 of 12 with cells added, removed, resized and moved all 0, nets rerouted 122; record 20 of 20 within 2%.
- ``equiv`` (2,744 s): ``2 of 12005 registers' next states are undecided: g_station[0].u_station.near_feature[8], u_mlp_array.g_grid_column[2].g_cell[4].g_inner.u_pe.product[9]``. A separate ``--only equiv`` run at 16 times the time-outs (2,409 s) left the same two; at the default time-outs the same reference left 85, and the plain synthesis 104.
- Figures: setup +49.3 ps SS (+311.6 TT, +351.4 FF), hold +7.4 ps FF (+13.4 TT, +27.0 SS), shift setup +429.9 ps SS, wire 347,210 um, power 74.78 mW, drop 2.34%, 45,966 placed cells, coverage 99.6% lines and 98.8% branches.
- Own checks: all pass but ``equiv`` (the equivalence checker on the final netlist against the RTL: no answer, no relation between the registers found); ``equiv-reference`` (reference netlist against the RTL) proved equal; integration trial passes all 28 group checks at SS, TT and FF (AHB outputs at SS: model hold 125.0 ps on ``ahb_hresp``, flat 141.6 ps with its own credit of 16.0 ps).
- Commit ``f39c9d4`` then added the ``tool:`` row for the two registers and put ``check-open-points`` back among the own checks; run on this run's build, it printed ``near_feature[8] equal on all 131072 values of its 17 leaves``, ``product[9] equal on all 65536 values of its 16 leaves``, and its damaged copy (one AND2 of the first cone made an OR2) failed.
- CI (``.ci/run``) on a clean clone of ``f39c9d4``, bare environment: 20 passed, 0 failed, 15.5 minutes (run ``ci_release_1_2_r2``).

Run ``release_1_2``
-------------------

Release 1.2 of ``tmc_top`` adds ``STATION_MASK`` in metal alone, on the spare cells of release 1.1 (specification, section Changes after RTL freeze).
Run ``release_1_2`` made it from a clean clone of commit ``966cc87``, with ``build`` linked to an empty folder under ``/var/cache`` and a bare environment (empty ``HOME``):

::

   git clone <repository> main && cd main && ln -sfn /var/cache/rel12b_build build
   make THREADS=8 signoff

``make signoff`` rebuilt the base layers of release 1.1 from ``eco/rtl_1_1`` and the unchanged RTL, applied ``eco/station_mask.tcl``, synthesized the RTL of release 1.2, built the hand-off views of the changed layout, ran ``signoff run signoff/tmc_top_eco.toml --release`` and then every own check on the changed layout.
The whole target took 38.8 minutes, with a CI run and a DRC draw beside it.

- The base layout's DEF and GDS came out identical, byte for byte, to those of run ``release_1_1``.
- The changed layout's DEF, netlist and GDS came out identical to those of run ``eco_station_mask``, and the four delivered views to the committed ``views/``.

A first run of the same kind at commit ``9076cc8`` gave the same layout and sign-off result, but its abstract check and integration trial failed, because the supply feed points and port budgets had moved to ``signoff/tmc_top.common.toml`` and the two scripts still read ``signoff/tmc_top.toml``; commit ``966cc87`` points them to the shared file.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 95 s
   PASS  placement    4 of 4 items passed, 101 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  bench        16 of 16 items passed, 179 s
   PASS  grid         7 of 7 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  macros       15 of 15 items passed, 255 s
   PASS  crossings    10 of 10 items passed, 351 s
   PASS  parasitics   3 of 3 items passed, 360 s
   PASS  electrical   13 of 13 items passed, 363 s
   PASS  slack        42 of 42 items passed, 388 s
   PASS  corners      11 of 11 items passed, 392 s
   PASS  frozen       12 of 12 items passed, 480 s
   PASS  lvs          7 of 7 items passed, 799 s
   PASS  gatesim      24 of 24 items passed, 822 s
   PASS  routing      6 of 6 items passed, 890 s
   PASS  exceptions   3 of 3 items passed, 1077 s
   PASS  constrained  19 of 19 items passed, 1077 s
   PASS  clocks       16 of 16 items passed, 1077 s
   PASS  sdc          21 of 21 items passed, 1079 s
   ERROR equiv        5 of 6 items passed, 1122 s
   PASS  power        4 of 4 items passed, 1193 s
   PASS  drc          3 of 3 items passed, 1217 s
   PASS  mutants      2 of 2 items passed, 1246 s
   PASS  rtl          7 of 7 items passed, 1363 s
   PASS  ir           2 of 2 items passed, 1385 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL tmc_top (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

The record check found all 20 figures within 2% of ``runs/signoff.csv``, which a ``--record`` run on the same layout had written.
The equivalence check of the final netlist against the synthesized RTL of release 1.2 leaves 104 registers undecided: the products of nine multiply-accumulate cells and the window features of stations 0 and 3.
That logic is unchanged, but synthesis of the new RTL built it with other gates than the netlist of release 1.1, which the change keeps, and the prover does not decide the two forms of an 8 x 8 product (a run with ``patience = 4`` took 42 minutes and left the same 104).
``signoff/pending`` lists the item with a ``tool:`` reason; the run without ``--release`` shows it open (SIGNOFF OPEN, 29 passed), and ``--release`` admits no open item and ends SIGNOFF FAIL, so release 1.2 is not signed off by the sign-off command.
Standing in, ``make check-open-points`` proves each of the 104 equal in both netlists on every value of its cone's leaves (12 to 17 leaves), and a copy with one AND2 of such a cone swapped for an OR2 fails it.
Sign-off's ``rtl`` check of the final netlist against the RTL passes (642 of 36,991 compare points on 20,000 random cycles), and so does its gate-level simulation of every test on the final netlist, ``station_mask`` and ``mask_review`` among them.

========================  ===================  ===================
figure                    release 1.1          release 1.2
========================  ===================  ===================
setup slack, SS           +49.3 ps             +49.3 ps
setup slack, TT and FF    +310.3, +350.4 ps    +311.6, +351.4 ps
hold slack, FF            +7.5 ps              +7.4 ps
hold slack, TT and SS     +14.4, +25.1 ps      +13.4, +27.0 ps
shift setup, SS           +506.7 ps            +429.9 ps
wire                      344,562 um           347,210 um
power                     74.78 mW             74.78 mW
static drop, VDD and VSS  2.34%, 1.94%         2.34%, 1.94%
placed cells, area        45,966, 7,981.1 um2  45,966, 7,981.1 um2
coverage, lines           99.6%, 98.8%         99.6%, 98.8%
mutants                   28 of 30, 20 of 20   28 of 30, 20 of 20
========================  ===================  ===================

Own checks
----------

==========================  ===================================================  ===============================================================
check                       input                                                result
==========================  ===================================================  ===============================================================
equivalence                 final netlist against the RTL (equivalence checker)              fail, no answer in 15 minutes (no relation found between the registers)
open points                 the 104 undecided registers, final against synth     pass, each equal on every value of its leaves
open points                 one AND2 of such a cone made an OR2                  fail, the changed cones differ
floorplan                   floorplan and placed DEF of the base                 pass
scan shift                  final netlist, ``scan_chains_tree.tsv``              pass, 16 chains, the four mask flops among them shifting
scan shift                  final netlist with one chain broken                  fail
four-state reset            RTL and final netlist                                pass, 946 core and 234 hclk samples
four-state reset            RTL without the frame-issue reset                    fail
SLVT share                  final DEF                                            pass, 2.67%
GDS layers                  final GDS                                            pass, no shape above M7 in 171 cells
abstract                    hand-off LEF                                         pass, 362 signal and 352 supply pins, 176 feed points a rail
integration trial           hand-off views at SS, TT and FF                      fail at SS: ``ahb_out`` hold of the model 125.0 ps (``ahb_hresp``) against 136.1 ps flat, 11.0 ps with 7.8 ps of flat credit, 0.2 ps beyond the 3 ps tolerance; TT and FF pass all 28 group checks
spare census                final DEF with the 55 spares in use                  pass, 856 spares of the base within 29.4 um; 801 left
spare census                damaged copy                                         fail, every expected finding
==========================  ===================================================  ===============================================================

Each bad input failed as it must (floorplan, scan, reset, SLVT, GDS layers, abstract, integration trial, spares and open points).

Two own checks fail and stay listed.
The equivalence checker finds no relation between the registers of the changed netlist and the RTL, while it proves the netlist that the flow builds from the same RTL (CI).
In the integration trial the slow model is pessimistic on the hold of ``ahb_hresp`` by 16.5 ps against flat timing (125.1 against 141.6 ps), so the group's worst differs by 3.2 ps after the credit; the model errs on the safe side, and its cause was not found in this run.

CI (``.ci/run``) on a clean clone of ``966cc87`` with a bare environment passed 20 of 20 steps in 20.7 minutes beside this run (run ``ci_release_1_2``), the mask mutants among them (14 of 14 killed). Later commits change documents and run records only.

Sign-off of the rebuilt layout at later commits
-----------------------------------------------

From release 2.1 on, ``rtl/`` holds the array and output row of release 2.1, and ``signoff/tmc_top_eco.toml`` had read them from ``design.json``, so ``make signoff-1.2`` no longer checked release 1.2.
Its configuration now reads ``designs/tmc_top_1_2.json``, which lists the RTL of release 1.2: the files of ``design.json`` with ``tmc_mlp_array.sv`` and ``tmc_output_layer.sv`` from ``eco/rtl_1_2``, the same list that ``make like-synth`` synthesizes.
On the layout that ``make eco-metal`` rebuilt with this change (its DEF identical to that of run ``release_2_1``), ``signoff run signoff/tmc_top_eco.toml --only design,rtl,equiv`` passed, and its RTL reader took ``eco/rtl_1_2/tmc_mlp_array.sv`` and ``eco/rtl_1_2/tmc_output_layer.sv`` (``rtl/read_slang-written/read.ys``), not the files of ``rtl/``:

::

   PASS  design       14 of 14 items passed, 31 s
   PASS  rtl          7 of 7 items passed, 572 s
           pass registers: 11560 of 12005 registers' next states proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 445 of 36991 compare points rest on 20000 random cycles
   PASS  equiv        6 of 6 items passed, 1165 s
           pass registers: 12005 of 12005 registers' next states proved equal to the synthesised netlist

The other checks of ``make signoff-1.2`` were not run at that commit.
