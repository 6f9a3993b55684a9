Clock gating study of release 2.0
=================================

Release 2.0 took 3.066 mW of clock network power on the workload at TT against 2.544 mW in release 1.2.
Before any change for release 2.1 we measured what each clock gate saves and costs on both layouts, each rebuilt from the files of commit f5b03e8 (``make eco`` for release 2.0, ``make eco-metal`` for release 1.2)::

  make GATING_STUDY=build/gating_2_0 GATING_LABEL=release_2_0 GATING_CLOCKS=build/clock_study_2_0 gating-study
  make GATING_CONFIG=signoff/tmc_top_eco.toml GATING_STUDY=build/gating_1_2 GATING_LABEL=release_1_2 \
       GATING_CLOCKS=build/clock_study_1_2 gating-study

The target runs sign-off's power check alone on the layout and reads its workload activity and extracted parasitics in a timing session of its own (``flow/gating_power.tcl``).
It traces each clock from its port through buffers and gates to the register clock pins and takes every cell's power three times: as simulated, with its clock pins switching in every cycle, and, for a register, with a still clock pin.
``flow/gating_study.py`` then sums by gate, a gate with its copies counted as one.
The ungated figure of a gate keeps the buffers behind it and drives them and its registers' clock pins in every cycle, and drops the gate cells.
The clock network sums to sign-off's figure on both layouts (3.066 and 2.544 mW).
The clock arrivals and hold chain ends by gate come from ``make clock-study`` on the same layouts.

The workload
------------

The workload run takes 17,551 ns at 1.0 GHz.
For its first 13,676 ns the bench loads the lookup and weight SRAMs over AHB-Lite, and 24 events of 144 pairs follow, back to back, until 17,325 ns (bench figures ``traffic_start_ns`` and ``traffic_end_ns``).
The enables are high for these shares of the workload:

=======================================================  =====================  ===========================
gates                                                    share of the workload  share of the traffic window
=======================================================  =====================  ===========================
stage gates of the array (14) and of the output row (9)  0.197                  0.95
winner update gate                                       0.197                  0.95
station gates, pair stream, track bus                    0.025                  0.12
configuration request, read and bus gates                0.002 to 0.081
stub slots (64), winner entries (64), results, bypass    0.001 to 0.008
=======================================================  =====================  ===========================

The record of the release 2.0 tree (``clock_tree_2_0``, section Clock power and area) said that most stage gates are open in most cycles of the workload.
That holds for the traffic window only, and sign-off measures power over the whole run.

Where the clock power goes
--------------------------

========================================  ===================  ===================
clock network cells, workload, TT         release 1.2          release 2.0
========================================  ===================  ===================
root and trunk buffers                    142, 1.611 mW        166, 1.996 mW
clock gates and copies                    196, 0.097 mW        471, 0.282 mW
buffers behind gates                      456, 0.499 mW        476, 0.451 mW
SRAM clock drivers                        17, 0.307 mW         17, 0.306 mW
hclk tree and gate                        17, 0.030 mW         21, 0.030 mW
clock network (sign-off)                  2.544 mW             3.066 mW
register clock pins, core_clk             2.578 mW             2.582 mW
========================================  ===================  ===================

The trunk switches in every cycle and reaches every gate cell, every ungated register (1,166, 1.370 mW at their clock pins alone) and every SRAM clock driver.
Release 2.0 added 275 gate copies, whose clock pins switch in every cycle (0.185 mW), and the trunk that reaches them (0.385 mW).
Behind the gates the trees are idle for 80% of the run and cost little in either release.

Gates
-----

Release 2.0 by kind of gate (power in uW; gated is the gate cells, the buffers behind them and the register clock pins; the full table by gate is ``gating_study_2_0.tsv``):

=============================  =====  =========  =====  =====  =====  =======  ======  ===========  ===================
gate                           gates  registers  share  cells  gated  ungated  saving  D chains     arrival SS, spread
=============================  =====  =========  =====  =====  =====  =======  ======  ===========  ===================
array stage gates              14     3,061      0.197  106    1,376  5,622    4,246   277 (1,364)  242.7, 26.0
output row stage gates         9      540        0.197  24     249    1,011    761     72 (168)     239.1, 22.3
winner update gate             1      66         0.197  2      30     123      92      26 (24)      247.2, 3.3
station gates (7 per station)  28     2,228      0.025  77     163    3,911    3,748   24 (166)     232 to 248, 6 to 14
stub slot gates                64     2,048      0.001  85     41     3,900    3,859   0 (5)        241.9, 21.2
winner entry gates             64     2,048      0.001  123    62     4,009    3,948   0 (0)        240.0, 21.8
other gates                    17     905        0.002  54     51     1,568    1,517   3 (146)      230 to 249, 1 to 25
ungated registers              -      1,166      1.0    -      1,370  1,370    0       192 (194)    250.0, 29.6
=============================  =====  =========  =====  =====  =====  =======  ======  ===========  ===================

D chains are the hold chains that end at the D pins of the kind's registers, with release 1.2's in brackets.

- Every gate saves against an ungated branch, the least the bridge's request gate on hclk (12 uW) and the last stage gate of the array (11 uW), most of them 55 to 600 uW.
  No gate is removed for want of a saving.
- The stage gates of the two pipelines are a refinement of one gate per unit.
  A stage gate saves, over a gate open whenever the unit holds a valid pair, only the cycles in which the unit holds a pair but not that stage: 13 cycles at the end of each burst of pairs in the array, 8 in the output row, about 4% of their registers' gated clock activity (0.197 against 0.206 once built, trial ``r21a``).
  That is about 55 uW in the array and 10 uW in the output row, against 124 uW in the 130 cells of the stage gates and copies, before the trunk that reaches them.
  The stage gates do not pay for themselves.
- The stage gates also cut the pipelines into 23 clock groups.
  In release 1.2, 1,532 of the 2,104 hold chains at ``D`` pins ended at stage registers (neighbouring registers of successive stages on different gates), and in release 2.0 still 349 of 627.
- The copies of the other gates cost their clock pins and their reach from the trunk in every cycle, for registers that load in 0.1% to 2.5% of the cycles.
  Their hold chains fell with the copies, at the station gates from 166 to 24 (most at the residual registers) and at the other gates from 146 to 3.

What it decides
---------------

- RTL (specification, Network and Clocking): the array and the output row each clock all their stage registers from one gate, open in every cycle in which a valid pair moves into some stage.
  The stage registers of an empty slot then load what the stage before holds, which the specification leaves undefined.
  No enable multiplexer takes the place of the stage gates, and every other gate stays as it is.
- Tree: copies only where they pay, first the copies of the two unit gates, and gates that drive a single buffer take the smallest cell.
  The trials are in the run record ``clock_tree_2_1``.
