Hold repair and the scan chain order
====================================

The layout of run ``signoff_final`` carried 8,074 hold buffers in 48,947 placed cells.
We read the hold paths of the tree before any repair (``make hold-paths``, stage ``4_1_tree``) and counted the buffers of the final netlist by the step that added them (``flow/buffer_census.py``).

Cause
-----

The chains were stitched after global placement in nearest-neighbour order by position alone, so about half of the shift paths joined flops on different leaf nets of the clock tree.
In shift mode at the fast corner, before repair, 786 scan inputs missed hold and every one of them was fed from a flop on another leaf.
The worst, from ``make hold-paths HOLD_MODE=shift HOLD_CORNER=fast`` on the old order:

::

  Startpoint: g_station[3].u_stub_ingest.g_bank[0].g_slot[2].word[9]$_DFF_P_
  Endpoint: g_station[3].u_station.eta_diff[76]$_DFF_P_
          136.2  136.2   clock network delay (propagated)
     2   30.3  166.5 v g_station[3].u_stub_ingest.g_bank[0].g_slot[2].word[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.0  166.5 v g_station[3].u_station.eta_diff[76]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
        171.7  171.7   clock network delay (propagated)
          8.0  179.7   clock uncertainty
         -4.3  175.5   clock reconvergence pessimism
          6.1  181.6   library hold time
                -15.0   slack (VIOLATED)

The capture clock arrives 35 ps after the launch clock, of which the 5% derates on the two clock paths, which part at the root buffer, make up most.
The clock-to-output delay of 30 ps and a wire of no delay cannot cover that with the hold time and the 8 ps of uncertainty.
Between two flops of one leaf the derates cancel up to the leaf buffer, and the worst of the 11,346 such shift paths had 10.7 ps of slack before repair.
The census of the final netlist says the same: no scan neighbours on one leaf had a hold buffer, and 4,761 of the 6,095 pairs on different leaves had 5,453 between them.

Fix
---

After the tree is built, ``flow/scan_restitch.tcl`` stitches the chains again: leaf by leaf, the leaves in nearest-neighbour order of their centres, which keeps neighbouring leaves on common branches of the tree, and the flops of a leaf in nearest-neighbour order.
The core_clk sequence is cut into 15 chains of 789 or 790 flops, and chain 15 keeps the 112 hclk flops, so no chain mixes clocks.
A synchronizer's first stage never ends a chain, the buffers that drive each ``scan_out`` port move beside the chain's new last flop, and a repair buffer that also feeds logic is left where it is.
The order goes into ``tmc_top_scan_chains.tsv`` of the hand-off.
11,485 of the 11,942 shift paths now lie within one leaf.

Two other orders were tried and dropped:

- clock gate branch first, then leaf, then position: the same 457 shift paths between leaves, but between branches far apart in the tree, and 526 more cells after global routing;
- a serpentine over the leaf centres in columns of 10 to 40 um: no shorter than the nearest-neighbour order.

The flow's own figures for the ECO stage were also wrong, which came to light on this layout.
An extraction in a session that had read a saved layout was not handed to the timer, so ``6_final`` and ``6_1_start`` reported hold misses of up to 43 ps that sign-off did not see, and the ECO repaired on placement estimates.
The stages now read their written parasitics back or extract with ``-for_timing``, the ECO repairs setup and limits with ``repair_routed_timing``, and hold at the fast corner is checked in a session of that corner alone, as sign-off times it, and repaired only for a miss under 1 ps.
A hold repair that runs also pads every end that meets hold narrowly: for one end 0.9 ps short of a 3 ps margin it added 402 buffers, so the ECO no longer starts it without a miss.

``D`` pins
----------

The functional hold paths were read the same way, on the tree before repair, in functional mode at the fast corner with 10 ps in hand:

=================================  ==========  ==========================================
launch and capture                 endpoints   capture later than launch, derates in
=================================  ==========  ==========================================
other clock gate branch            675         26 ps on average, at most 39 ps
flop to SRAM input                 364         32 ps on average, at most 40 ps
input port to flop                 230         25 ps on average, at most 36 ps
no gate, other leaf                1
same leaf                          0
=================================  ==========  ==========================================

Every flop-to-flop path among them crosses between two clock gate branches, most between successive stage gates of the array (``g_stage_gate[4]`` to ``[5]``, ``[6]`` to ``[7]``) and of the output layer.
The real skew between the branches is small (2 ps at the median, 7.5 ps at the 90th percentile, without derates).
What needs the buffers is the derate on the clock paths after they part at the root, about 130 ps long at the fast corner, against clock-to-output delays of about 30 ps on direct register-to-register paths.
The SRAM inputs add their own 50 ps hold time, and the input ports their budget of 0 ps against the mean arrival.

We tried to give these branches more common path:

=============================================  ==============  =================  ==========================================
tree                                           cells at tree   cells at global    result
                                                               route
=============================================  ==============  =================  ==========================================
as built, skew bound 40 ps                     42,758          44,256             kept
skew bound 20 ps                               44,360          46,138             skew 10 ps, latency 314 to 324 ps (+60 ps)
skew bound 40 ps, no useful skew               42,758          44,256             the same tree: no skew is spent on purpose
one buffer driving all stage gates of a unit   43,199                             the misses move to other stage pairs
=============================================  ==============  =================  ==========================================

A tighter skew bound deepens the tree, and the longer clock paths carry more derate.
One buffer for all stage gates of the array gave its stage pairs 12 ps of reconvergence credit instead of 4, but the tree builder split the gates below it again, and the misses moved to other stage pairs.
``clock_tree_synthesis -clone_clock_gates`` and ``repair_clock_tree -no_timing`` left the tree unchanged.
The ``D`` pin hold buffers therefore stay; a tree that keeps successive stage gates on one branch would need a connectivity-aware builder, which the flow does not have.

Census
------

Placed instances without taps and fill, and buffers and inverters by the step that added them (``python3 flow/buffer_census.py build/tmc_top``; macros are counted among the instances):

===============================  =======================  ==================
step                             ``signoff_final``        this layout
===============================  =======================  ==================
synthesis                        38,607 (8,063)           37,946 (8,047)
placement repair                 1,681 (1,672)            1,670 (1,661)
clock tree                       587                      587
setup repair after the tree      183 (124)                553 (174)
hold after the tree              6,420                    2,018
repair on global routes          11                       10
hold on global routes            1,428                    1,497
ECO                              0                        0
hold in the ECO                  47                       0
total                            48,964                   44,281
===============================  =======================  ==================

Hold buffers by the endpoint that their chain ends at (chains, buffers):

================  ==================  ==================
endpoint          ``signoff_final``   this layout
================  ==================  ==================
flop ``SI``       4,769, 5,464        282, 340
flop ``D``        1,285, 1,851        1,666, 2,547
logic input       361, 509            131, 269
SRAM input        8, 8                6, 7
all hold buffers  8,074               3,695
================  ==================  ==================

More ``D`` pins now have a chain of their own, because a hold buffer that served a scan input in the old order also delayed the functional loads behind it.
The setup repair after the tree rebuilt more logic, because the longer shift wires load the flops' outputs in functional mode too.

Results
-------

Sign-off on the new layout (run ``signoff_scan_order``, ``signoff run signoff/tmc_top.toml --record``, on the files of commit ``8680d4e``) ended ``SIGNOFF PASS tmc_top: 29 passed``, and the own proof of the final netlist against the RTL (``make equiv``) and the scan shift of every chain (``make scan-sim`` on the final netlist and ``scan_chains_tree.tsv``) passed.
A first run of the new order failed sign-off's equivalence check on eight registers of station 1: the walk from ``scan_out`` back to the chain's last flop had taken a repair buffer that also fed logic, and moved its input to the new last flop. The walk now stops at such a buffer.

==============================  ====================  =====================
figure                          ``signoff_final``     ``signoff_scan_order``
==============================  ====================  =====================
placed cells (sign-off)         48,947                44,264
hold buffers (census)           8,074                 3,695
cell area                       8,101.7 um2           7,821.1 um2
routed wire length              332,442 um            344,608 um
workload power                  74.53 mW              74.53 mW
setup slack, SS                 +50.5 ps              +53.0 ps
hold slack, FF (both modes)     +5.1 ps               +2.4 ps
hold slack, SS                  +21.5 ps              +19.0 ps
static drop VDD / VSS           2.33% / 1.94%         2.33% / 1.94%
==============================  ====================  =====================

The workload power did not move: the SRAMs take 68.4 mW of it, and the 4,379 fewer hold buffers are balanced by the longer shift wires on the flops' outputs, which toggle in functional mode too.
The fast-corner hold slack is smaller because the ECO no longer pads ends that already meet hold.

What was not done
-----------------

- The hold of ``D`` pins between clock gate branches is left to hold repair (see above).
- The shift wires are twice as long as before (29.8 mm against 15.1 mm of Manhattan length between scan neighbours), and the routed wire length rose by 12 mm.
- Every number in this record comes from the placement estimate or the flow's extraction except those of the sign-off run named in the table.
