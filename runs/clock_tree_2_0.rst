Clock tree trials of release 2.0
================================

The trials laid out the RTL of release 1.2 with the flow of its commit and one change each, in copies of the working tree at 4 threads (a layout repeats exactly at any fixed thread count, and the release configuration gave the same DEF at 4 and 8).
Figures are the flow's: hold buffers by ``flow/buffer_census.py`` (every hold step), cell area with the 856 spares, setup at SS and hold at FF on the ECO's extracted wires, and the core_clk skew and mean register insertion delay at SS of ``flow/clock_study.py`` on the final SPEF (late arrivals, derates included).
Clock power and sign-off's skew come from ``signoff run signoff/tmc_top.toml --only power,clocks`` on the trial's layout where listed.
The first trials ran before the floorplan took the pins of release 1.2 (``flow/pins_1_2.tsv``); the table says which.

Reference
---------

=============================================  =======  =========  ==========  ========  =======  ======  ====================
layout                                         hold     D chains   area um2    setup SS  skew SS  mean    clock power
=============================================  =======  =========  ==========  ========  =======  ======  ====================
release 1.2 (run ``clock_study``)              4,200    2,104      7,981.1     +49.3     33.9     264.2   2.544 mW
1.2 RTL, tree of 1.2, new pins (``base20``)    3,722    1,804      8,002.7     +42.8     25.9     287.3
=============================================  =======  =========  ==========  ========  =======  ======  ====================

Attempt 1: clock gate copies by register cluster
------------------------------------------------

Cause addressed: the stage gates' trees span the array, so neighbouring registers of successive stages part at the root.
``flow/gate_clones.tcl`` copies each gate once for each cluster of its registers (halving at the median of the longer side) and places the copy at the cluster's centre; the builder builds the whole tree.
The tree builder's own option for copying clock gates changed nothing on this design (197 gates before and after, run ``t1``; ``tools/README.rst``, section Clock gate copies).

==========================================================  =======  =========  ==========  ========  =======  ======
trial (pins before 1.2's unless said)                       hold     D chains   area um2    setup SS  skew SS  mean
==========================================================  =======  =========  ==========  ========  =======  ======
``c32``: at most 32 registers, 25 um, 489 copies            3,191    939        8,230.6     +31.5     58.1     257.8
``c16``: 16 registers, 15 um, 1,192 copies                  3,752    1,054      8,657.4     +33.0
``s32``: ``c32`` with gates sized ICGx1 to ICGx4            3,144    956        8,262.5     +42.9     36.0     241.8
``s24``: 24 registers, 20 um, sized                         2,994    997        8,426.9     +43.2     44.5     253.7
==========================================================  =======  =========  ==========  ========  =======  ======

The root class fell from 1,417 buffered ends to 326 (``s32``) and the ``D`` chains by half, but the repairs still padded on estimates and the copies cost area.

Attempt 2: a trunk of our own to region taps
--------------------------------------------

Cause addressed: the builder's top clusters overlap (its quadrant buffers served x ranges of 1-106, 69-179, 139-240 and 219-316 um on ``c32``), so registers 3 um apart fall into different quadrants.
``flow/clock_trunk.tcl`` split the cluster drivers into 16 (or 8) regions of equal register count, put a tap at the centre of each and joined the taps by a binary trunk whose nodes stand at the midpoints of their children; the builder then built below the taps alone (``-clk_nets``).

===============================================================  =======  ========  =======  ======  ================================
trial                                                            hold     area um2  skew SS  mean    note
===============================================================  =======  ========  =======  ======  ================================
``t4``: 16 taps, copies 32 / 25 um                               3,576    8,116.4   73.0     333.1   slew at a register 180.8 ps
``t4g``: ``t4`` with the copies' gated nets given to the builder 3,552    8,352.9   91.5     336.2
``t3g``: 8 taps                                                  3,180    8,307.8   82.2     329.3
``d24``: no trunk, builder on the clock net down to the drivers  2,394    8,024.4   37.6     251.8   slew at a register 141.9 ps
===============================================================  =======  ========  =======  ======  ================================

With its own nets the builder balances neither the taps against each other nor the gated branches against the rest, so skew and insertion delay rose; the trial was dropped.

Attempt 3: hold repair on extracted wires, scan order by the tree
-----------------------------------------------------------------

Cause addressed: on ``c32`` the buffered ends met hold by 20 to 26 ps (median by class) once extracted, so most buffers came from padding on the tree's and the global route's estimates.
Hold is now repaired only in the ECO, on extracted wires at the fast corner alone, and the scan chains follow a walk of the tree.

=====================================================================  =======  =========  ========  ========  =======  ======
trial                                                                  hold     D chains   SI        area um2  skew SS  mean
=====================================================================  =======  =========  ========  ========  =======  ======
``h2``: copies 32 / 25 um sized, no tree hold, global route 2 ps       2,790    784        245       8,238.0   37.7     243.1
``h4``: copies 32 / 25 um sized, ECO hold only                         2,276    658        191       8,196.8   35.8     243.8
``h5``: no copies, ECO hold only                                       2,382    1,144      212       7,923.9   25.0     286.0
``k48c``: copies 48 / 32 um sized, ECO hold only                       1,903    608        152       8,028.2   33.1     258.4
``g12``: ``k48c`` with BUFx12 roots behind the gates                   2,025    633        155       7,967.0   32.9     257.4
``s1`` (1.2 pins): ``g12`` with the scan order by tree walk            2,102    663        76        7,964.4   44.7     241.7
=====================================================================  =======  =========  ========  ========  =======  ======

``g12`` gave, on sign-off's checks: setup +56.8 ps, hold +0.4 ps FF, skew 32.1 ps, mean arrival 238.2 ps, clock power 3.064 mW; equiv, structure, electrical and slack passed.
With the pins of release 1.2 every layout moved: the same configuration (``s1``) gave 44.7 ps of skew and 2,102 hold buffers, and the tree of release 1.2 on these pins (``W0``, no copies) 39.6 ps.
On ``s1`` with an ECO margin of 0.5 ps sign-off's electrical check failed on nine hold buffers that drove long nets at 0.37 ns of slew at SS (limit 0.32 ns), which the release flow now keeps within the limit (specification, Clocking).

Skew
----

Further attempts at the 25 ps bound, on top of the above:

==================================================================  ================================================
trial                                                               skew SS (own script)
==================================================================  ================================================
builder bound ``-max_skew 25`` (no copies, ``v_skew25``)            35.1 ps, against 25.9 ps at 40
builder's routed tree evening in the ECO (``e2``, ``e3``)           ``e2``: 60.2 to 58.6 ps by its own count, 40.2 ps
                                                                    against 37.7 without it; ``e3``: round undone
builder's evening on the placed tree (``r48``, ``r0``)              rounds undone, tree unchanged
``-no_timing`` (``n48``, ``n0``)                                     31.8 ps, 41.2 ps
leaf driver sizing towards the median arrival (``tr4``, ``tt6``)    spread of the trim's own count 33.8 to 31.4 ps,
                                                                    33.6 ps and 46.0 ps extracted
input port registers one level up the tree (``p1``, ``p0``)         74.9 ps, 81.5 ps
==================================================================  ================================================

The spread on the tree stage's estimate already held the skew of the final layout (extracted arrivals followed the estimate within 4.7 +- 1.8 ps on ``k48c``), and its extremes were a few ungated leaves late and small gated trees early, which sizing the leaf drivers did not move.
The skew bound stays open (README, open points).

Clock power and area
--------------------

Sign-off's clock network power on the 1.2 pins, all with ECO hold only:

======================================================================  ============  ==========  ==========
trial                                                                   clock power   skew (s/o)  hold
======================================================================  ============  ==========  ==========
``P2``: no copies, BUFx12 roots behind the gates                        2.250 mW      42.5 ps     2,370
``A0``: no copies, builder roots BUFx12, main root BUFx24               2.312 mW      44.7 ps     2,040
``P1``: 42 copies of the 20 widest gates, BUFx12 roots                  2.538 mW      53.7 ps     2,460
``P3``: 90 copies (128 registers, 40 um)                                2.623 mW      42.5 ps     2,548
``A1``: 42 copies, builder roots BUFx12                                 2.812 mW      42.9 ps     2,548
``A2``: 275 copies, builder roots BUFx12, unsized                       3.314 mW      42.0 ps     2,033
======================================================================  ============  ==========  ==========

Every copy's clock pin switches in every cycle, and most of the array's stage gates are enabled in most cycles of the workload, so the copies add clock power roughly in proportion to their number; the BUFx12 roots recover about 0.3 to 0.5 mW of it.
The hold target and the cross-branch ``D`` class need the copies, the clock power target their absence, and no trial met both.

What was kept
-------------

Copies at 48 registers and 32 um, gates sized by their registers, BUFx12 roots behind the gates, hold repaired only on extracted wires in the ECO with the slow corner's slew in view, and the scan order by tree walk (specification, Clocking).
The trunk, the leaf driver trim, the port registers' move, the routed evening and the buffers for ungated clusters stay in the flow as switches, off (``flow/settings.tcl``).
