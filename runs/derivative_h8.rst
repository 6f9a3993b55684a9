Derivative at HIDDEN = 8
========================

``tmc_top_h8`` is the RTL of release 2.1 with ``HIDDEN`` = 8, laid out on its own outline by the flow of release 2.1 (``make LEVEL=tmc_top_h8``).
This record follows it from the first synthesis to the layout that release 3.0 signs off.
The outline and the plan are in the specification (section Derivative at HIDDEN = 8), and the review of the plan in the design review (R7-1 to R7-4).

First synthesis and outline
---------------------------

Run ``h8_first_layout``, in the working tree at commit ``3781872``::

   Note: [synthesis] 42798 cells, 13072 of them registers   (tmc_top: 38780 cells, 11966 registers)
   flow: outline from the synthesized area would be 335.880 x 83.970 um
   flow: die 335.880 x 83.970 um, core 333.720 x 81.810 um, cells 7973.5 um2, macros 6195.5 um2, utilization 51.90%
   flow: zone west     x    1.08 to   11.50 um ( 10.42 wide, least  10.40)
   flow: zone stations x   11.50 to  146.93 um (135.43 wide, least 110.08)
   flow: zone array    x  146.93 to  294.73 um (147.80 wide, least 110.60)
   flow: zone east     x  294.73 to  334.80 um ( 40.07 wide, least  40.00)
   flow: 19 macros placed, 3 channels blocked

The outline was frozen at these numbers, and the flow and the floorplan check hold the derivative to them.
Scaled from release 2.1 (42,764 cells) by the synthesized count, the derivative would hold about 47,200 cells.

Placement and global route
--------------------------

We judged the floorplan on the placed design and on the global route before any detailed routing.
The placed design met the clock at SS with the scan flops, the clock gates, the 5% derates and the setup uncertainty in (+53.0 ps, against +22.4 ps for release 2.1 at the same stage).
The zones held their units' cells as at 6 (stations 96.4%, array 97.6%, east 75.6%).
The global route ended without overflow::

   [INFO GRT-9038] Overflow of the first routes: 27584 tracks on 6593 gcell edges, 6593 edges short of tracks.
   [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 6 edges short of tracks.
   M6              741032        158077           21.33%
   M7              441942         47090           10.66%
   Total          3976380        655809           16.49%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (167.6, 0.0) (169.9, 2.3) um: 115% of what detailed routing can fill; 0.4% of the die is above 100%.

The tightest area is the mouth of weight SRAM column 1, as on release 2.1 (112% there).
The worst setup paths by kind, in ps at SS on the global route's parasitics:

==========================  =========  =============
paths                       derivative  release 2.1
==========================  =========  =============
feature register to product  26.5       54.9
station window and order     35.2       44.7
product accumulate           37.1       50.4
output row (score)           47.7       52.2
==========================  =========  =============

Each feature register now drives eight columns of the array instead of six, so the feature paths got longer and are the worst of the derivative before the ECO, as the review expected.
The ECO stage's setup repair to 45 ps takes them up, and sign-off reads +54.8 ps at SS on the final layout.

.. image:: tmc_top_h8_place.png

Power grid
----------

The first placement read a static drop of 4.42% on VDD (flow estimate at SS, 0.63 V), against 2.99% for release 2.1 at the same stage.
The worst point was the north-west track SRAM::

   u_track_ingest.g_bank[0].u_sram.u_macro  VDD  M1  4.1200  76.7040  0.602140

The grid puts an M6 pair over the middle of each track SRAM by offset and pitch, and at 6 the two centres stand three pitches of 21.6 um apart.
On the taller core at 8 they stand 69.12 um apart, so the north SRAM had no M6 pair over it and took its current through the M5 straps from the nearest pairs.
The M6 pitch is now chosen so that a whole number of pitches lies between the two centres (``flow/pdn.tcl``), which gives 23.04 um at 8 and leaves 21.6 um at 6:

=============================  ==================  ==================
M6 pitch                       VDD, placed, SS     VSS, placed, SS
=============================  ==================  ==================
21.6 um                        4.42%               4.36%
23.04 um                       2.97%               2.60%
=============================  ==================  ==================

Sign-off reads 2.33% on the final layout (run ``h8_partial2``), within the 3% limit.

Hold at the fast corner
-----------------------

The first full layout ended its ECO stage at +0.5 ps of hold at FF by the flow's own session, and sign-off's ``slack`` check failed it::

   fail hold/func/FF: -0.001654 ns (at least 0), trk_data[35] to u_track_ingest.data_q[35]$_DFF_P_/D; 4 of 27610 endpoints miss

The record ``hold_gap`` traces the difference to the router's extraction, which reads hold up to 5 ps kinder than sign-off's extractor on the track inputs and the SRAM pins.
The derivative's hold passes now time the layout on the open extractor's parasitics, and sign-off reads +1.3 ps at FF (48,023 cells, 117 more than before).

Spare census and scan
---------------------

Chain 1 of the derivative starts at spare flop ``spare_g04_SDFHx1_0`` in the far west, about 300 um from ``scan_in[1]`` on the east edge, and the repair drove that wire through an inverter pair and a BUFx12.
The spare census then failed it (``SI is on net2656, driven by rebuffer2727 Y``), although it already followed the repair's inverter pairs on the output side of a spare flop.
The scan input rule now passes buffers and pairs of inverters too (an odd number fails), and the damaged copy of the census ties one spare flop's scan input low, which must fail.
Every cell lies within 28.65 um of a spare of each type.

Timing models in shift mode
---------------------------

The integration trial failed on the same scan input in shift mode, where the functional model was 4.0 ps (TT) and 6.3 ps (FF) more pessimistic than flat timing, against a tolerance of 3 ps::

   ports: FAIL fast shift scan_in setup: model 5750.5 ps (scan_in[1]), flat 5756.8 ps (scan_in[1]), difference -6.3 ps

The scan flops' setup and hold arcs at ``SI`` hold only with ``SE`` high (``when : "(D * SE)"``), so a model written in functional mode times the scan inputs with other arcs than shift mode uses.
The derivative's hand-off therefore carries a model of the shift mode at each corner as well, which the trial uses in shift mode, and every group then agrees within 0.6 ps.
``tmc_top`` keeps its functional models, on which its trial passes.

Attempts
--------

===================================  ============  ===========  ==========  ======  ========================
layout                               setup SS      hold FF      drop VDD    cells   sign-off
===================================  ============  ===========  ==========  ======  ========================
first floorplan, M6 pitch 21.6 um    +53.0 placed  +6.1 placed  4.42% flow  45,747  not run
M6 pitch 23.04 um (h8_first_layout)  +54.8         -1.65        2.33%       47,906  FAIL slack, 4 ends at FF
hold on sign-off's extractor         +54.8         +1.34        2.33%       48,023  PASS (release_3_0)
===================================  ============  ===========  ==========  ======  ========================

The placed figures are the flow's, at SS on the placement estimate; the others are sign-off's on the routed layout.
The integration trial and the spare census failed on the second layout as described above, and both pass on the third, with the shift-mode models and the census's scan input rule.
Release 3.0 signs off the third layout (record ``release_3_0``): ``SIGNOFF PASS tmc_top_h8: 30 passed``, every own check passing, and sign-off's drop, power, skew and coverage figures as listed there.

Not checked
-----------

- The survivor proofs (``make survivor-proofs``) ran on ``tmc_top`` only; the one survivor at 8 is in the stub ingest, which does not depend on ``HIDDEN``.
- The clock tree of the derivative was not studied beyond the clock study's tables: its mean register arrival at SS is 253.0 ps by sign-off, 30 ps more than that of ``tmc_top``, and no target was set on it.
- 64 of the 306 windows of the derivative were never drawn by sign-off's DRC (record ``drc_windows``).
