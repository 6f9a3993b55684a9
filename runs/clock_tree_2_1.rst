Clock tree trials of release 2.1
================================

The trials laid out the RTL of release 2.1 (one clock gate for the stage registers of the array and one for the output row, record ``gating_study``) in copies of the working tree at 4 threads, each from the flow of release 2.0 with the changes listed.
Figures are the flow's hold buffers (``flow/buffer_census.py``, every hold step), chains at ``D`` pins, cell area with the 856 spares and setup at SS on the ECO's extracted wires, and sign-off's skew, mean core register arrival at SS, clock network power and power on the workload at TT (``signoff run signoff/tmc_top.toml --only power,clocks``).
The split of the clock network and the arrivals by kind of gate come from ``flow/gating_study.py`` and ``make clock-study`` on the trial layouts.

Release 2.0 for reference (run ``release_2_0``): 2,061 hold buffers, 627 ``D`` chains, 7,962.3 um2, setup +56.0 ps, skew 40.8 ps, arrival 223.2 ps, clock network 3.066 mW, power 75.29 mW.

Attempt 1: the flow of release 2.0
----------------------------------

Trial ``r21a`` laid out the new RTL with the tree of release 2.0, all gates copied by cluster of 48 registers and 32 um.
The array's gate got 63 copies and the output row's 15, against 106 and 24 for the stage gates, and 437 gate cells in all against 471.

===========  =======  ========  ==========  ========  =======  ========  ===========  ========
trial        hold     D chains  area um2    setup SS  skew SS  arrival   clock power  power
===========  =======  ========  ==========  ========  =======  ========  ===========  ========
``r21a``     1,995    363       7,916.6     +17.5     37.0     214.0     2.932 mW     75.20 mW
===========  =======  ========  ==========  ========  =======  ========  ===========  ========

The ``D`` chains fell from 627 to 363, most of them between the stages that now share a gate.
The clock network saved 0.13 mW, too little: the trunk (2.281 mW for 181 buffers) still reaches 437 gate cells, sized ICGx1 to ICGx4, in every cycle.
Setup fell to +17.5 ps on a multiplier path of the array (907 ps of data path, launch and capture parting early), since the ECO repairs setup only to zero slack.

Attempt 2: copies only where they pay
-------------------------------------

Cause addressed: the gating study found the copies of the small storage gates (stub slots, winner entries, stations) costing their clock pins and trunk in every cycle.
The copies are now made of the two unit gates alone (``cts(clone_families)``), gates that drive one buffer take ICGx1 (``cts(single_gate)``), and the ECO repairs setup to a margin of 45 ps (``eco(setup_margin)``).

===========  =============================================================  =======  ========  ==========  ========  =======  ========  ===========  ========
trial        change                                                         hold     D chains  area um2    setup SS  skew SS  arrival   clock power  power
===========  =============================================================  =======  ========  ==========  ========  =======  ========  ===========  ========
``r21b``     ``r21a``, gates driving one buffer ICGx1                       1,645    386       7,862.1     +23.4     37.1     214.3     2.917 mW     75.17 mW
``r21c``     ``r21b``, copies of the two unit gates only                    1,354    489       7,774.1     +33.4     46.6     241.6     2.388 mW     74.64 mW
``r21f``     ``r21c``, setup margin 45 ps                                   1,365    491       7,774.5     +48.2     46.6     241.6     2.388 mW     74.64 mW
``r21d``     ``r21f``, other gates copied above 48 registers                1,444    559       7,797.5     +38.1     38.8     234.5     2.799 mW     75.05 mW
``r21e``     ``r21d``, and above 64 um                                      1,562    521       7,807.4     +54.3     44.0     241.6     2.659 mW     74.92 mW
===========  =============================================================  =======  ========  ==========  ========  =======  ========  ===========  ========

Without the copies of the other gates the trunk fell to 145 buffers and 1.535 mW, and the clock network to 2.388 mW, below release 1.2.
Hold improved too (1,354 buffers), since the unit gates' copies keep the pipelines' neighbours together.
But the skew rose to 46.6 ps and the mean arrival to 241.6 ps: on ``r21f`` most kinds of gated registers arrived 13 to 34 ps after the ungated ones by the own script (241.4 ps against 254.6 to 275.8 ps at SS).
Each copy of another gate cost about 7 uW of clock network, mostly trunk.

Attempt 3: trees behind gates balanced as built
-----------------------------------------------

Cause addressed: on ``r21f`` the builder balanced the trees behind the gates with its BUFx24 root, which the flow then replaced by BUFx12, and sized the gates ICGx1 to ICGx4 before the tree and ICGx1 after it, so that every gated tree came out later than the builder had planned.
Gates not copied also stayed where placement had put them.
From ``r21g`` on the builder builds every tree with the root cell that stays (``cts(root_buffer)``), the gates keep the ICGx1 of the RTL, and the main roots of both clocks take a BUFx24 afterwards, which moves every register of a clock alike (``cts(main_root)``).
From ``r21j`` on every gate stands at the centre of its registers, copied or not.

===========  ==============================================================  =======  ========  ==========  ========  =======  ========  ===========  ========
trial        change                                                          hold     D chains  area um2    setup SS  skew SS  arrival   clock power  power
===========  ==============================================================  =======  ========  ==========  ========  =======  ========  ===========  ========
``r21i``     ``r21f``, the builder's BUFx24 roots left behind the gates       1,558    613       7,813.2     +48.8     45.0     246.3     2.499 mW     74.74 mW
``r21g``     ``r21f``, BUFx12 roots built in, ICGx1 gates, BUFx24 main root   1,572    513       7,799.0     +47.2     34.6     242.1     2.369 mW     74.62 mW
``r21h``     ``r21g``, other gates copied above 48 registers                  1,489    569       7,817.9     +25.2     36.3     248.4     2.615 mW     74.87 mW
``r21j``     ``r21g``, every gate at the centre of its registers              1,548    549       7,810.6     +54.4     38.7     239.2     2.362 mW     74.62 mW
``r21k``     ``r21j``, register clock slew bound 60 ps                        1,176    463       7,733.7     +48.7     29.5     238.3     2.215 mW     74.48 mW
``r21n``     ``r21k``, slew bound 80 ps                                       1,206    359       7,725.5     +44.0     25.7     259.6     2.153 mW     74.44 mW
``r21o``     ``r21k``, BUFx24 roots built in                                  1,299    566       7,811.2     +46.9     42.8     218.8     2.314 mW     74.57 mW
``r21m``     ``r21k``, BUFx16f roots built in                                 1,370    525       7,758.8     +46.4     37.3     222.9     2.252 mW     74.51 mW
===========  ==============================================================  =======  ========  ==========  ========  =======  ========  ===========  ========

Building the roots in brought the skew back under release 2.0's (34.6 ps on ``r21g``).
The tree builder's register clock slew bound had been 45 ps at SS, which gave 34 ps at TT against sign-off's limit of 60 ps there.
At 60 ps the builder put fewer leaf buffers in (60 against 115 for the ungated registers), more neighbours shared a leaf, and hold buffers, skew and clock power fell together (``r21k``, 43.6 ps of register clock slew at TT).
At 80 ps the skew came within 0.7 ps of the 25 ps bound, but the insertion delay rose by 21 ps and the slew reached 78 ps at SS on the builder's estimate.
The root behind each gate sets the insertion delay of the gated trees: the builder's estimate of the latency ran 237 to 268 ps with BUFx12 roots, 217 to 251 ps with BUFx16f and 214 to 254 ps with BUFx24, whose skew was again above release 2.0's.

What was kept
-------------

``r21m``: copies of the two unit gates by cluster of 48 registers and 32 um, every other gate uncopied at the centre of its registers, ICGx1 gates, BUFx16f roots built in behind the gates with a BUFx24 main root, register clock slew bound 60 ps, and setup repaired to 45 ps in the ECO (specification, Clocking).
It meets every target of release 2.1, the mean arrival by 0.3 ps (222.9 against 223.2 ps), and the skew bound of 25 ps stays open.
The trials repeat exactly: the release flow at 8 threads gave the same DEF as ``r21m`` at 4.
The switches of release 2.0's tree (``cts(gated_root)``, ``cts(single_gate)``, sizing by ``cts(gate_sizes)``) stay in the flow, off.
