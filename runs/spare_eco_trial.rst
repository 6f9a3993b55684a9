Metal-only ECO trial on the spare cells
=======================================

Run ``spare_eco_trial`` tries the metal-only method of the specification (Spare cells, Metal-only change) on a copy of the release 1.1 layout of run ``spares_release``.
The change keeps the function, so that it can be proved against the release's own synthesized netlist: two spare inverters of one group are inserted ahead of one load of a control net.
The release database is only read, and everything the trial writes lies in ``build/eco_trial/``.

``make spare-eco-trial`` runs it in 14 minutes (13.8 on 4 threads beside other runs), most of them in sign-off:

- ``tests/eco_trial/spare_eco_trial.tcl`` makes the change and routes it, and writes ``trial.def``, ``trial.v`` and ``trial.odb``. ``flow/stream_gds.py`` and the GDS layer check then write ``trial.gds`` as the flow's GDS rule does.
- ``tests/eco_trial/spare_eco_timing.tcl`` extracts and times the release and the trial at the slow and the fast corner, each in a session of its own.
- ``tests/eco_trial/compare_routes.py`` compares the routed wires of the trial DEF with the release DEF, layer by layer.
- The spare census runs on ``trial.def`` with the two spares in use.
- Sign-off runs ``frozen``, ``equiv`` and ``routing`` with ``tests/eco_trial/tmc_top_spare_trial.toml``, which takes the start and the kept items of the specification's frozen table unchanged. The frozen check must then fail on a copy of the trial with one unused spare moved by a site (``tests/cases/eco_trial_moved_spare``).

The change
----------

The net is ``_11865_``, the ``QN`` output of ``u_winner.current_owned_q``, the winner's flag for a stub that is already owned.
It has two loads: the ``B`` input of ``_43540_`` (OR2x2) and the scan input of the next flop in its chain.
The script takes the group whose two INVx1 are still on their tie net and lie nearest to the middle of the register and its functional load, ``spare_g33`` in the east zone, 6.9 um away.
The scan input keeps the register's own output, so that the chain is untouched.

1. Every instance is locked, and the incremental global route is started.
2. ``spare_g33_INVx1_0/A`` and ``spare_g33_INVx1_1/A`` leave ``spare_g33_tielo``. The first inverter takes ``_11865_``, the second takes the first's output (``eco_trial_owned_inverted``), and ``_43540_/B`` moves to the second's output (``eco_trial_owned_restored``).
3. The wires of ``_11865_`` and ``spare_g33_tielo`` are destroyed, the incremental global route is ended and ``detailed_route`` runs on the database with the flow's layers (M2 to M7). The fillers stay in place.
4. The places, masters and orientations of all 384,413 instances are compared with those read at the start, and each instance gets back the placement status it had in the release, so that the layout differs from the release in nets and wires alone.

The detailed route took under 4 s and left no violation:

::

   flow: eco_trial router violations 0
   flow: eco_trial instances 384413 before, 384413 after, 0 moved or resized
   flow: eco_trial wire 345022.807 um before, 345026.431 um after, +3.624 um

Three runs of the script wrote the same DEF (the same checksum).

Results
-------

=====================================  ==================================================================
figure                                 value
=====================================  ==================================================================
net                                    ``_11865_`` (``u_winner.current_owned_q`` ``QN``), load ``_43540_/B``
spares used                            ``spare_g33_INVx1_0``, ``spare_g33_INVx1_1``
cells added, removed, moved, resized   0, 0, 0, 0 (script and sign-off)
wire added                             +3.624 um (345,022.807 to 345,026.431 um)
router violations                      0
nets rerouted                          4 (sign-off's ``nets_rerouted``, and the DEF comparison)
layers with changed shapes             V1, M2, V2, M3, V3, M4
frozen                                 PASS, 6 of 6 items, 0 changes
=====================================  ==================================================================

Wire of the nets whose pins changed:

==============================  ====  ===========  ==========
net                             pins  before (um)  after (um)
==============================  ====  ===========  ==========
``_11865_``                     3     8.910        3.381
``spare_g33_tielo``             44    11.949       10.806
``eco_trial_owned_inverted``    2     0            0.558
``eco_trial_owned_restored``    2     0            9.738
==============================  ====  ===========  ==========

The routed shapes (wire segments, vias and patches) of the trial DEF against the release DEF are counted below.
The COMPONENTS, PINS and SPECIALNETS sections are unchanged.

=====  ====  =======  =====
layer  nets  removed  added
=====  ====  =======  =====
M1     0     0        0
V1     4     3        5
M2     4     10       12
V2     4     8        9
M3     4     8        8
V3     3     4        4
M4     3     2        2
V4-M7  0     0        0
=====  ====  =======  =====

No other net was rerouted, and nothing changed from V4 up.

Timing
------

Each corner was extracted and timed alone, for the release and for the trial alike.
The block's worst slack did not move.
At the slow corner the two inverters add 30.6 ps (12.9 and 17.7 ps) to the changed path, the register's output and the OR gate give back about 8 ps on their lighter loads, and the path loses 22.6 ps of its setup slack.
Slack in ps, the block's worst and the worst through the changed load:

======  =====  ==============  ============  ======================  ====================
corner  check  block, release  block, trial  ``_43540_/B``, release  ``_43540_/B``, trial
======  =====  ==============  ============  ======================  ====================
slow    setup  40.9            40.9          526.5                   503.9
slow    hold   25.1            25.1          185.8                   203.4
fast    setup  347.6           347.6         736.0                   724.4
fast    hold   7.6             7.6           87.6                    96.6
======  =====  ==============  ============  ======================  ====================

The worst setup path through the pair ends at a clock gate's enable in the winner:

::

   ^ u_winner.current_owned_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   74.4  343.3
   v spare_g33_INVx1_0/Y (INVx1_ASAP7_75t_L)                     12.9  356.2
   ^ spare_g33_INVx1_1/Y (INVx1_ASAP7_75t_L)                     17.7  373.9
   ^ _43540_/Y (OR2x2_ASAP7_75t_L)                               25.0  398.9
   ...
   ^ u_winner.g_entry[17].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)          583.5
   503.9   slack (MET)

Sign-off
--------

::

   PASS  equiv        6 of 6 items passed, 156 s
           pass registers: 12001 of 12001 registers' next states proved equal to the synthesised netlist
   PASS  frozen       6 of 6 items passed, 205 s
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
   PASS  routing      6 of 6 items passed, 491 s
           pass opens: 0 of 49442 signal nets open
           pass rules: 0 violations
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4 ... router_violations=0

A separate run of ``structure`` and ``slack`` on the trial also passed, with setup 49.3 ps (func, SS) and hold 7.5 ps (FF), the figures of the release's sign-off record.

On the copy with ``spare_g33_INVx2_0`` moved 0.054 um east the frozen check failed, as it must:

::

   FAIL  frozen       5 of 6 items passed, 171 s
           fail base_layers: 2 changes: spare_g33_INVx2_0 (INVx2_ASAP7_75t_L gone from 287.55 29.7 R0), spare_g33_INVx2_0 (INVx2_ASAP7_75t_L new at 287.604 29.7 R0)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=1 nets_rerouted=4

What the method needed
----------------------

The method worked as first written, with three gaps, which the specification now closes:

- The used spares and their group's tie net are ``dont_touch``, and the database refuses any change of their pins (``ODB-0369``, ``ODB-0370``, ``ODB-0372``). The script lifts the keep of the two inverters and of ``spare_g33_tielo`` for the edit alone and sets it again, and step 2 of the method says so.
- Step 4 locked every instance without saying for how long. We locked them for the routers only and gave each back its release status before the layout was written, so that the DEF's components equal the release's, and the method now says so.
- The spare census failed on the trial with four findings, because the two inverters were no longer on their tie net and drove logic (for example ``spares: FAIL spare_g33_INVx1_0 A is on _11865_, not on its tie net spare_g33_tielo``), and it still counted them in the distance bound. It now takes the spares in use (``--used``, written by the trial script as ``used_spares.txt``): they keep the place, size and, for flops, clock and chain rules, and leave the tie and output rules and the bound. On the trial it passed with the worst distance unchanged at 29.38 um.

The first timing runs read hold WNS -29.2 ps at the fast corner and -30.5 ps at the slow one, because the timer saw no wires after ``extract_parasitics`` alone. The timing script now reads the written SPEF back, as ``flow/eco_report.tcl`` does, and the release figures then equal the flow's own (40.9 ps of setup at the slow corner, and 7.6 ps of hold in its session of the fast corner alone). Step 5 of the method says so.

Not checked
-----------

- DRC and LVS of ``trial.gds``, and the placement, grid, antenna, power and IR checks of sign-off.
- Gate-level simulation of the trial netlist, the scan shift simulation and the four-state reset check.
- The hand-off views, which step 5 of the method writes again, were not written for the trial.
- No spare flop was used, so the method's rules for a flop's clock leaf and chain were not exercised.

Releases 2.1 and the derivative
-------------------------------

The trial had run on release 1.1 only, while the integration notes send the metal-only changes of release 2.1 to its own spares.
We ran it on the final layout of release 2.1 (``make spare-eco-trial``) and on that of the derivative (``make LEVEL=tmc_top_h8 spare-eco-trial``), each layout built in the same clone.
Three things changed to make that possible:

- The net was named in the script (the winner's owned flag). It is now chosen by rule: a register output with one functional load beside the scan chain, whose load has at least 500 ps of setup slack at the slow corner on the placement estimate, and of those the one nearest a free pair of spare INVx1, measured from the middle of the register and its load. The damaged copy moves the first unused spare of the trial's group, in the order of the DEF, and writes the findings that the frozen check must report.
- Each level has its own folder (``build/LEVEL/eco_trial``) and sign-off configuration (``tests/eco_trial/LEVEL_spare_trial.toml``). The derivative's takes ``signoff/tmc_top_h8.limits.toml``, its design file and its synthesized netlist.
- The spare census had two faults that stopped the trial. It read the derivative's array grid of groups for ``tmc_top`` too (43 groups planned against 40), because it parsed the settings as text; it now sources them as the flow does. On the derivative it failed on ``spare_g04_SDFHx1_0 SI is on net2656, driven by rebuffer2727 Y``, a scan wire that the repair drives through two inverters. It follows a scan input back through buffers and pairs of inverters now, as it already followed a spare flop's output, and the census's bad copy has a spare flop whose scan input is tied low, which fails.

Both trials passed. From the end of the trial script to the end of the damaged copy's check they took 7.5 minutes on ``tmc_top`` and 8.7 on the derivative, on 4 threads beside other runs.

::

   tmc_top:
   flow: eco_trial net _02337_ (g_station\[1\].u_station.lut_a\[18\]$_DFF_P_ QN), 1 functional load(s) with 526.6 ps of setup slack at the slow corner estimated, spares spare_g06_INVx1_0 and spare_g06_INVx1_1 at 0.2 um
   flow: eco_trial router violations 0
   flow: eco_trial instances 388696 before, 388696 after, 0 moved or resized
   flow: eco_trial wire 333922.032 um before, 333920.970 um after, -1.062 um

   tmc_top_h8:
   flow: eco_trial net _008138_ (u_mlp_array.g_column\[4\].g_skew\[5\].g_reg\[4\].q\[5\]$_DFF_P_ QN), 1 functional load(s) with 865.6 ps of setup slack at the slow corner estimated, spares spare_g28_INVx1_0 and spare_g28_INVx1_1 at 0.2 um
   flow: eco_trial router violations 0
   flow: eco_trial instances 429516 before, 429516 after, 0 moved or resized
   flow: eco_trial wire 381788.921 um before, 381789.164 um after, +0.243 um

==========================================  ======================================  ======================================
figure                                      release 2.1                             derivative
==========================================  ======================================  ======================================
net, load                                   ``_02337_``, ``_54797_/A``              ``_008138_``, ``_061970_/A``
spares used                                 ``spare_g06_INVx1_0``, ``_1``           ``spare_g28_INVx1_0``, ``_1``
cells added, removed, moved, resized        0, 0, 0, 0                              0, 0, 0, 0
wire                                        -1.062 um                               +0.243 um
nets rerouted, router violations            4, 0                                    4, 0
layers with changed shapes                  V1, M2, V2, M3                          V1, M2, V2, M3, V3, M4
GDS layers                                  pass                                    pass
spare census                                pass, worst 28.59 um (AO21x1)           pass, worst 28.65 um (INVx2)
nearest INVx1 left, worst cell              30.24 um                                37.07 um
sign-off equiv                              PASS, 12,004 registers                  PASS, 13,111 registers
sign-off frozen                             PASS, 6 of 6, 0 changes                 PASS, 6 of 6, 0 changes
sign-off routing                            PASS, 0 opens, 0 violations             PASS, 0 opens, 0 violations
damaged copy (spare moved 0.054 um)         frozen FAIL, ``spare_g06_AND2x2_0``     frozen FAIL, ``spare_g28_AND2x2_0``
==========================================  ======================================  ======================================

Slack in ps from the trial's own sessions (the router's extraction), the block's worst and the worst through the changed load:

===========  ======  =====  ==============  ============  ================  ==============
layout       corner  check  block, release  block, trial  load, release     load, trial
===========  ======  =====  ==============  ============  ================  ==============
tmc_top      slow    setup  46.4            46.4          531.2             518.6
tmc_top      slow    hold   21.5            21.5          96.1              105.4
tmc_top      fast    setup  378.7           378.7         736.3             729.3
tmc_top      fast    hold   3.8             3.8           44.8              50.1
tmc_top_h8   slow    setup  47.8            47.8          866.4             848.0
tmc_top_h8   slow    hold   23.1            23.1          53.5              67.7
tmc_top_h8   fast    setup  378.5           378.5         916.6             906.9
tmc_top_h8   fast    hold   2.1             2.1           22.1              29.7
===========  ======  =====  ==============  ============  ================  ==============

::

   FAIL  frozen       5 of 6 items passed, 102 s
           fail base_layers: 2 changes: spare_g06_AND2x2_0 (AND2x2_ASAP7_75t_L gone from 63.126 39.96 R0), spare_g06_AND2x2_0 (AND2x2_ASAP7_75t_L new at 63.18 39.96 R0)

Once the pair is taken, the cell farthest from an INVx1 is 30.24 um from the nearest one left on release 2.1 and 37.07 um on the derivative, beyond the 30 um of the spare bound, so a second change there that needs two inverters would reach further or use INVx2.
The rest of the list above under Not checked still holds for both layouts, and the trial's timing reads the router's extraction, which is kinder at the fast corner than sign-off's (record ``hold_gap``).
