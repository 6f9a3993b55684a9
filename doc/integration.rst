Integration notes
=================

``tmc_top`` is delivered as a hard block for the chip's sector slice: a rectangle of 318.60 x 79.65 um that uses M1 to M7 only, with its signal pins on all four edges and its supply pins on the north and south edges.
The chip builds no metal above M7, so the block is reached from its sides, never from above.
Its ports and registers, their timing budgets and the rules around each reset are specified in the interface specification, and the floorplan, grid and clocks in the specification.
These notes give what the chip needs beyond them.

Views
-----

``make handoff`` writes every view into ``build/tmc_top/handoff/`` from the final database, the result of the ECO stage.
The abstract and the three timing models are also committed in ``views/`` (``make views`` copies them there), and sign-off fails when they differ from the ones just built.
The other views are build products and are never committed.

============================  ===============  =========================================================================================
file                          where            contents
============================  ===============  =========================================================================================
``tmc_top.lef``               ``views/``       abstract: outline, signal pins, supply pins, every used layer blocked over the whole block
``tmc_top_ss.lib``            ``views/``       timing model at the slow corner (SS, 0.63 V, 100 C)
``tmc_top_tt.lib``            ``views/``       timing model at the typical corner (TT, 0.70 V)
``tmc_top_ff.lib``            ``views/``       timing model at the fast corner (FF)
``tmc_top.gds``               hand-off folder  layout, standard cells merged from the kit's GDS, nothing above M7
``tmc_top.v``                 hand-off folder  final netlist, without taps and fillers
``tmc_top.spef``              hand-off folder  parasitics extracted with the M1-M7 rules that the flow derives from the kit
``tmc_top_func.sdc``          hand-off folder  functional constraints as applied to the final layout
``tmc_top_shift.sdc``         hand-off folder  scan shift constraints as applied to the final layout
``tmc_top_scan_chains.tsv``   hand-off folder  scan chain order (chain, clock, position, instance)
``tmc_top_spares.tsv``        hand-off folder  spare cells (instance, cell, clock, group, zone, centre), from the spare census
============================  ===============  =========================================================================================

Each timing model is written in a session that has only its own corner's libraries loaded, from the functional constraints without ``set_driving_cell``.
Its clock-to-output arcs are nominal delays, and its setup and hold arcs already hold the block's own 5% derates of the paths inside.
The chip must therefore derate the block's instance like its own cells (``set_timing_derate -cell_delay``) and set no derate on timing checks.
The models hold only the arcs of the functional mode (see Scan).

The committed constraints set the port budgets against the mean clock arrival of the block's registers through a procedure that the sign-off tool supplies.
The two SDC files of the hand-off carry the same budgets resolved against this layout (``-reference_pin`` on a register clock pin near the mean arrival), so they need no such procedure.

Placement
---------

The block's pins lie on the flow's routing tracks (``make_tracks.tcl`` of the trimmed platform), counted from the block's own origin.
The chip must therefore place the block's origin on the M4 and M5 track pitch of 0.048 um from the origin of those tracks, and a multiple of 0.432 um in x and 2.16 um in y keeps rows and sites in step as well.
Placed 5.4 um from the die corner instead, 174 of the east and west M4 pins had no access point (run ``integration_trial``).
Only the R0 orientation has been tried.

Supply connection
-----------------

The block has two supply nets, ``VDD`` and ``VSS``, and no other.
Its grid ends in vertical M7 straps, 0.64 um wide, a ``VDD`` and ``VSS`` pair every 3.6 um along the whole width.
Every strap runs out to the north and south edges of the block, and each end carries a supply pin of 0.64 x 1.08 um on M7, 176 pins on each net.
There are no supply pins along the straps or on other layers.

The chip connects the block as follows:

- Both edges are fed, and every pin is connected.
  The drop figures below assume every pin of both edges at the supply voltage.
- The chip's supply wires meet the pins in the plane of the block's edge: an M7 stub continues each strap beyond the edge and lands on a horizontal supply rail of the chip (M6, or M7 where the chip's straps are horizontal there) that runs along the edge.
  The ``VDD`` and ``VSS`` straps alternate at 3.6 um with 0.096 um between the straps of a pair, so each rail must be reached through its own stubs without crossing the other net.

The static drop limit of 3% on each rail is shared between the block and the chip, because the two drops add.

======  ==========================  =============================  ========================
rail    block, pins to worst point  left to the chip, up to pins   worst point in the block
======  ==========================  =============================  ========================
VDD     2.33% (16.3 mV)             0.67% (4.7 mV)                 south-west track SRAM
VSS     1.94% (13.6 mV)             1.06% (7.4 mV)                 south-west track SRAM
======  ==========================  =============================  ========================

The block's figures are sign-off's (run ``release_3_2``), at 0.70 V, with the feed points at the centres of the supply pins.
Each SRAM counts with its Liberty power plus the specification's 1.2 mW, about 4.0 mW, and the logic with the activity of the testbench's workload run.
The chip must hold every supply pin within its share.

Clocks
------

``core_clk`` enters at the middle of the south edge and ``hclk`` at the east edge.
Each has its own tree inside the block, and the SRAM clock pins hang on the register tree of ``core_clk`` (see the specification, section Clocking).
The arrivals below count from the clock source with the specification's ``BUFx2_ASAP7_75t_L`` driving the pin, and the "pin" column gives the arrival at the first cell inside the block, which that driver and the pin's wire make up.
They are midway between the early and the late arrival, on the block's SPEF, with the 5% derates (integration trial of run ``release_3_2``).

======  ============  ====  =============================  ==============================  ========================
corner  clock         pin   registers, mean (min to max)   early and late mean, registers  SRAMs, mean (min to max)
======  ============  ====  =============================  ==============================  ========================
SS      ``core_clk``  19.6  223.3 (213.3 to 234.8)         203.6, 243.0                    211.2 (194.6 to 219.0)
TT      ``core_clk``  14.1  166.3 (154.2 to 178.0)         152.1, 180.5                    157.8 (145.5 to 166.9)
FF      ``core_clk``  10.9  134.3 (120.5 to 146.8)         123.2, 145.3                    127.6 (116.7 to 137.6)
SS      ``hclk``      14.8  134.4 (132.1 to 136.7)         123.7, 145.0
TT      ``hclk``      10.6  98.5 (96.1 to 101.5)           91.0, 106.0
FF      ``hclk``      8.1   78.1 (75.6 to 81.2)            72.3, 83.9
======  ============  ====  =============================  ==============================  ========================

All figures are in ps, over 11,949 registers and 17 SRAMs of ``core_clk`` and 135 registers of ``hclk``, the spare flops among them.
The first cell inside the block is the BUFx24 root of each clock.
The root of ``core_clk`` is placed 31 um north of its pin, and its wire is part of the pin column.
Sign-off's own mean for ``core_clk`` at SS is 221.4 ps on the same layout, from its own extraction (run ``release_3_2``).
``make integration-trial`` measures the table again (``build/integration/<corner>_clocks.tsv``).

The timing models hold the insertion delay in every port arc, so the chip must propagate its clocks when it times the block, also before its own tree exists.
With ideal clocks the timer moves the edge by the model's clock tree path instead (``min_clock_tree_path`` and ``max_clock_tree_path`` of each model).
The chip balances its tree so that the flops at the block's ports are clocked at the block's mean register arrival.

Port timing
-----------

The budgets of every interface and mode are those of the interface specification (section Port timing).
To apply them at the chip, each budget is moved by the block's mean register arrival of its clock at the corner: an input delay is the budget plus the late mean for setup and plus the early mean for hold, and an output delay is the budget less the early mean for setup and less the late mean for hold.
The drive and load of every port are those of the same section.

Worst port slack with the models at a top that does so (integration trial of run ``release_3_2``, ps, setup / hold):

==========================  =====  ===============  ===============  ===============
interface                   mode   SS               TT               FF
==========================  =====  ===============  ===============  ===============
stubs                       func   381.5 / 47.3     461.4 / 30.4     503.3 / 15.6
tracks                      func   274.7 / 41.0     340.4 / 20.2     373.6 / 8.1
candidates                  func   365.7 / 71.5     425.7 / 49.4     460.0 / 36.2
AHB-Lite inputs, hresetn    func   1471.0 / 20.4    1655.4 / 11.2    1757.0 / 2.4
AHB-Lite outputs            func   1826.6 / 127.1   1905.7 / 84.7    1952.3 / 59.0
``scan_in``                 shift  5688.3 / 7.2     5751.9 / 17.7    5785.5 / 16.6
``scan_out``                shift  5622.0 / 86.2    5701.7 / 57.2    5749.1 / 40.5
==========================  =====  ===============  ===============  ===============

The functional interfaces keep the same hold slack in shift mode.
Every group agrees with flat timing of the routed block within 3 ps at each corner, once the flat figure of an output group loses its clock reconvergence credit of 3.8 to 12.8 ps, which a model cannot carry.
``make integration-trial`` writes the comparison of each corner to ``build/integration/<corner>_ports.tsv``.

``core_rst_n`` is asynchronous and takes no budget from the chip.
The models hold its recovery checks at the clears of the core's reset synchronizer and of the hclk side's copy.
It reaches the core's flops through their synchronous reset, which takes effect at the second core edge after the fall, and the SRAM enables through one flop in each wrapper.
It reaches the hclk logic only through the two flops that synchronize the assertion of the hclk side's copy, apart from ``STATUS.CORE_RESET``.

Resets
------

The two clock domains are reset apart.
The rules and their cycle counts are in the interface specification (section Clocks and resets), and the chip's reset sequence follows from them:

==============  ==========================================  ================================================  =================================================================
reset           assertion                                   release                                           first access after the release
==============  ==========================================  ================================================  =================================================================
``core_rst_n``  asynchronous, any length                    through a two-stage synchronizer in the core       track and stub ports idle in cycles 1 to 3, a start in cycle 4 accepted when ``RUN`` is set, the first event in bank 0
``hresetn``     at least four hclk cycles                   on an hclk edge, used directly                    a transfer in the first hclk cycle after the release is served
==============  ==========================================  ================================================  =================================================================

- A core reset alone empties the core and clears its counters and ``STATION_MASK``, and the SRAM contents survive.
- ``STATUS.CORE_RESET`` reads 1 from the fall of ``core_rst_n``. The register decode refuses core accesses from the second or third hclk edge after the fall. The hclk side's copy of the core reset is released at the second hclk edge after the rise, or at the first edge at which the decode refuses if that is later, and from then on ``CORE_RESET`` reads 0 and core accesses are served. The registers at 0x0000 to 0x0008 are served throughout.
- A core access in progress at the fall, or taken after it before the decode refuses, ends with ERROR unless the core's answer came back first. A write taken that way can land after a short core reset although it ends with ERROR (interface specification, section Outcomes where requests meet).
- An hclk reset alone clears ``CTRL``, so ``RUN`` falls and the core accepts no further start. Events already accepted complete.
- After both resets the chip loads the lookup and weight SRAMs over AHB-Lite with ``RUN`` clear and then sets ``RUN``. SRAM accesses while ``RUN`` is set in the core or an event is in flight get ERROR.
- After a core reset alone, software polls ``STATUS`` until ``CORE_RESET`` reads 0 before its next core access.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 on ``core_clk`` and chain 15 on ``hclk``.
In shift mode ``scan_en``, ``test_mode``, ``core_rst_n`` and ``hresetn`` are held high and both clock pins carry the 100 MHz tester clock.
``scan_en`` switches the flops to shift and holds every clock gate open, and ``test_mode`` takes the resets past their synchronizers.
The chain order is in ``tmc_top_scan_chains.tsv`` of the hand-off, which the flow writes after the clock tree, where the chains are ordered again.
Each stage inverts, so a chain of odd length shows its input inverted, and every chain of the final netlist is shifted in simulation by ``make scan-sim``.

The tester takes 40% of the shift period at the scan ports.
The timing models are written in functional mode, where the scan inputs still carry their setup and hold checks and the scan outputs their clock-to-output arcs, and they matched flat timing in shift mode (see Port timing).
The paths that ``test_mode`` opens from ``core_rst_n`` past the synchronizers are not in the models, so the chip must hold ``core_rst_n`` high in shift mode by case analysis, as the interface specification requires.
``scan_en`` and ``test_mode`` have no arcs in the models.

Spare cells
-----------

The base layers hold 40 groups of spare cells for metal-only changes (see the specification, section Spare cells), 856 cells in all.
A change in metal alone can take them and nothing else, because every spare already has its place, supply, clock leaf and scan link.
The zones, group places and distances below are those of the final layout of run ``release_3_2``:

==========  ==================  =====================  =====  ==================================
zone        x (um)              groups                 cells  group centres, y (um)
==========  ==================  =====================  =====  ==================================
west        1.1 to 11.5         ``g00``, ``g01``       42     20, 59
stations    11.5 to 154.1       ``g02`` to ``g16``     315    about 14, 40 and 66 (46 for ``g09``)
array       154.1 to 275.5      ``g17`` to ``g31``     315    about 14, 40 and 66, in the openings between the weight SRAMs
east        275.5 to 317.5      ``g32`` to ``g39``     184    11, 30, 49, 69 in two columns (x 286 and 307)
==========  ==================  =====================  =====  ==================================

Group ``g19`` stands across the border of the stations and array zones (x 152.0 to 155.4 um), so the spare census, which counts a cell in the zone of its centre, finds 325 spares in the stations zone and 305 in the array.
Each group holds two SDFHx1 on ``core_clk``, two INVx1, one INVx2, two NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO21x1, AO22x1, AND2x2, OR2x2, XOR2x2, XNOR2x2 and BUFx4, and the TIELOx1 that ties their inputs low.
The east groups hold two more SDFHx1 on ``hclk``.
Every cell has a spare of each type within 29.0 um, and every cell of the east zone an hclk spare flop within 20.4 um, against the census bound of 30 um.

- The instances are named ``spare_gNN_CELL_I`` (``spare_gNN_SDFHx1_hclk_I`` on hclk), and the tie nets ``spare_gNN_tielo``. ``tmc_top_spares.tsv`` in the hand-off lists every spare with its cell, clock, group, zone and centre.
- Gate outputs are open. The flops' ``D`` is tied low, their clock is a leaf of the ungated tree, and they are links of the scan chains (``SE`` on ``scan_en``), so a flop that a change takes keeps the chains and ``tmc_top_scan_chains.tsv`` as they are.
- The timing models and the abstract hold the spares as they stand. A change that uses them is a new release of the block with new views, and the chip's frozen-layout check then holds the block's base layers unchanged.

The metal-only method has not been tried on this map.

Derivative tmc_top_h8
---------------------

``tmc_top_h8`` is the same correlator at ``HIDDEN`` = 8 with 19 SRAM macros, delivered since release 3.0 as a hard block of its own beside ``tmc_top``.
Its ports, their names, widths and edges, its clocks, resets, modes, budgets and register map are those of ``tmc_top``, and ``INFO`` reads 0x02081208.
Everything in the sections above holds for it, with the figures of this section in place of those of ``tmc_top``.

Views
~~~~~

``make LEVEL=tmc_top_h8 handoff`` writes the same set of views into ``build/tmc_top_h8/handoff/``, named ``tmc_top_h8*``, and the abstract and the models are committed in ``views/tmc_top_h8/``.
The derivative also has a timing model of the shift mode at each corner (``tmc_top_h8_shift_ss.lib`` and so on).
The scan flops' arcs at ``SI`` hold only with ``scan_en`` high, so its functional models can misstate the scan inputs in shift mode, and the chip times the shift mode with the shift models.

Outline, pins and macros
~~~~~~~~~~~~~~~~~~~~~~~~

From the abstracts and final layouts of run ``release_3_2``:

========================  ===========================================  ===========================================
item                      ``tmc_top``                                  ``tmc_top_h8``
========================  ===========================================  ===========================================
outline                   318.60 x 79.65 um                            335.88 x 83.97 um (28,203.8 um2)
signal pins               362: 136 north (M5), 52 south (M5),          the same 362 on the same edges and layers,
                          126 east (M4), 48 west (M4)                  placed by the rules of the specification
supply pins               176 VDD, 176 VSS at the M7 strap ends        184 VDD, 186 VSS at the M7 strap ends
M6 strap pitch            21.6 um                                      23.04 um
SRAM macros               2 track, 8 lookup, 7 weight                  2 track, 8 lookup, 9 weight
========================  ===========================================  ===========================================

The pins of the derivative are not at the positions of ``tmc_top``, because its edges are longer, so the chip routes to each part from its own abstract.
The VSS strap at x = 334.28 um, the last one, has no VDD partner.
The weight SRAMs stand in two rows of the array zone, columns 0, 2, 4, 6 and the output SRAM in the north row and columns 1, 3, 5 and 7 in the south row.
None of them is reached from the chip, which sees the whole block as blocked on M1 to M7.

Supply
~~~~~~

======  ==========================  =============================  ========================
rail    block, pins to worst point  left to the chip, up to pins   worst point in the block
======  ==========================  =============================  ========================
VDD     2.34% (16.4 mV)             0.66% (4.6 mV)                 south-west track SRAM
VSS     1.95% (13.7 mV)             1.05% (7.3 mV)                 south-west track SRAM
======  ==========================  =============================  ========================

The figures are sign-off's on the workload at 0.70 V, fed at the centres of the 370 supply pins (run ``release_3_2``), and nearly those of ``tmc_top``, so a chip that carries both parts can hold every pin of either to the same share.
The flow's own estimate at the ECO stage of the same run, at TT, puts the derivative's worst point on the array logic at mid-height (2.67% and 2.64%), where sign-off reads less than at the track SRAM.

Clocks
~~~~~~

Arrivals as in section Clocks, on the derivative's SPEF with the 5% derates (``make LEVEL=tmc_top_h8 integration-trial`` in run ``release_3_2``, ps):

======  ============  ====  =============================  ==============================  ========================
corner  clock         pin   registers, mean (min to max)   early and late mean, registers  SRAMs, mean (min to max)
======  ============  ====  =============================  ==============================  ========================
SS      ``core_clk``  7.4   241.6 (232.2 to 254.6)         219.9, 263.4                    252.6 (242.7 to 262.6)
TT      ``core_clk``  5.5   181.1 (172.1 to 192.1)         165.4, 196.8                    190.0 (181.4 to 197.3)
FF      ``core_clk``  4.3   147.4 (137.7 to 159.4)         135.0, 159.9                    154.6 (146.9 to 162.9)
SS      ``hclk``      16.7  128.4 (125.9 to 130.2)         117.6, 139.1
TT      ``hclk``      12.1  93.4 (91.8 to 95.0)            85.8, 101.0
FF      ``hclk``      9.3   73.8 (72.2 to 75.2)            68.0, 79.6
======  ============  ====  =============================  ==============================  ========================

All figures are over 13,063 registers and 19 SRAMs of ``core_clk`` and 135 registers of ``hclk``.
The root of ``core_clk`` stands next to its pin, so the pin column is shorter than on ``tmc_top``.
The ``core_clk`` mean at SS is 18.3 ps later than that of ``tmc_top``, and its SRAM clocks come 11 ps after the register mean, where those of ``tmc_top`` come 12 ps before it.
A chip that carries both parts balances each part's port flops at that part's own mean.

Port timing
~~~~~~~~~~~

Worst port slack with the models, as in section Port timing (integration trial of run ``release_3_2``, ps, setup / hold):

==========================  =====  ===============  ===============  ===============
interface                   mode   SS               TT               FF
==========================  =====  ===============  ===============  ===============
stubs                       func   374.4 / 44.2     456.8 / 29.3     499.4 / 16.5
tracks                      func   279.1 / 32.6     342.8 / 13.9     375.2 / 2.6
candidates                  func   366.0 / 58.6     427.8 / 38.7     464.1 / 26.6
AHB-Lite inputs, hresetn    func   1439.0 / 27.4    1632.4 / 17.3    1738.5 / 8.9
AHB-Lite outputs            func   1838.9 / 129.9   1915.7 / 89.3    1959.7 / 63.6
``scan_in``                 shift  5581.6 / 34.5    5699.4 / 26.2    5770.4 / 20.6
``scan_out``                shift  5464.9 / 85.9    5610.7 / 58.6    5694.3 / 42.0
==========================  =====  ===============  ===============  ===============

The shift rows are timed with the shift models.
Every group agrees with flat timing of the routed derivative within 3 ps at each corner and in both modes, once an output group loses its reconvergence credit of 5.9 to 20.4 ps.
At FF the track inputs keep 2.6 ps of hold slack with the models, 5.5 ps less than on ``tmc_top``.

Power
~~~~~

Power on the workload at TT is 83.42 mW against 74.80 mW for ``tmc_top``, of which the 19 SRAMs take 76.43 mW against 68.39 mW for 17, and the clock network 2.79 mW against 2.51 mW (run ``release_3_2``).
The workload of the derivative runs 20.1 us against 17.6 us, because its configuration loads two more weight SRAMs.

Spare cells
~~~~~~~~~~~

The derivative has its own spare map, 919 spares of the mix of release 1.1 in 43 groups (``tmc_top_h8_spares.tsv`` of its hand-off): six columns of groups in the array zone, where ``tmc_top`` has five, so that their pitch stays that of ``tmc_top``.
Every cell lies within 28.89 um of a spare of each type (stations 28.89, west 26.89, array 26.38, east 21.49 um), and the hclk flops within 20.84 um of every cell of the east zone (run ``release_3_2``).
The metal-only method was tried on the derivative's map of release 3.0 (record ``spare_eco_trial``), and not on this one.

Release 3.2
-----------

Release 3.2 lays out ``tmc_top`` and ``tmc_top_h8`` anew with a clock tree that is balanced by branch once it is built (run ``release_3_2``, record ``clock_balance``).
For the chip, a part of release 3.2:

- changes every mask of either part, because the clock tree, the delay buffers and cell sizes of the balance, the hold buffers and every wire are new;
- keeps the RTL, the ports, the 362 signal pins with their shapes and positions, the supply pins and the outline of release 3.1, so the LEF abstract of each part is that of release 3.1 and ``tmc_top`` passes sign-off's frozen check (0 changes);
- keeps the register map and ``INFO`` (version 2), so software cannot tell it from release 3.1;
- needs the timing models of release 3.2 (``views/``).

The ``core_clk`` registers of ``tmc_top`` now arrive within 21.5 ps of each other at SS, against 44.2 ps in release 3.1, and those of the derivative within 22.4 ps, against 37.9 ps (integration trial, earliest to latest register).
Sign-off's mean register arrival of ``core_clk`` at SS moves from 217.6 to 221.4 ps on ``tmc_top`` and from 240.2 to 241.4 ps on the derivative.
The chip counts its port budgets from these means, so it moves them by 3.8 and 1.2 ps.

The timing models of ``tmc_top`` by port group, model slack at SS in ps (setup / hold), against those of release 3.1 (integration trial of runs ``release_3_1`` and ``release_3_2``):

==========================  =====  ===============  ===============
interface                   mode   release 3.1      release 3.2
==========================  =====  ===============  ===============
stubs                       func   396.0 / 37.5     381.5 / 47.3
tracks                      func   289.8 / 32.4     274.7 / 41.0
candidates                  func   383.1 / 52.7     365.7 / 71.5
AHB-Lite inputs, hresetn    func   1481.1 / 31.2    1471.0 / 20.4
AHB-Lite outputs            func   1827.3 / 124.8   1826.6 / 127.1
``scan_in``                 shift  5693.5 / 26.2    5688.3 / 7.2
``scan_out``                shift  5477.3 / 91.0    5622.0 / 86.2
==========================  =====  ===============  ===============

The smallest hold margins with the models are now those of the AHB-Lite inputs at FF, 2.4 ps against 7.8 ps, and of the scan inputs in shift mode at SS, 7.2 ps against 26.2 ps (section Port timing).
Power on the workload at TT is 74.80 mW on ``tmc_top`` and 83.42 mW on the derivative, of which the clock network takes 2.51 and 2.79 mW (2.39 and 2.76 mW in release 3.1), and the static drop is 2.33% and 2.34% on VDD.
Each part keeps its spare mix and count, 856 and 919 spares, and every cell lies within 29.0 and 28.89 um of a spare of each type (``tmc_top_spares.tsv`` and ``tmc_top_h8_spares.tsv`` of its hand-off).

Release 3.1
-----------

Release 3.1 changes how the asynchronous fall of ``core_rst_n`` reaches the logic, in ``tmc_top`` and in ``tmc_top_h8``, and lays both out anew (run ``release_3_1``, record ``core_reset``).
For the chip, a part of release 3.1:

- changes every mask of either part: cells, placement, clock tree, hold buffers, spare cells and every wire are new;
- keeps, for ``tmc_top``, the outline, the 362 signal pins with their shapes and positions, their order and the supply pins of release 1.2 (sign-off's frozen check, 0 changes), so the LEF abstract is that of release 3.0, and keeps the derivative's outline and pin rules;
- keeps the register map and ``INFO`` (version 2), so software cannot tell it from release 3.0 by reading them;
- changes the hclk side's view of a core reset: ``STATUS.CORE_RESET`` still reads 1 right after the pin falls, but the decode refuses core accesses only from the second or third hclk edge after the fall, and an access taken before that ends with ERROR in the fourth cycle of its data phase or later (interface specification, section Clocks and resets). Software that polls ``STATUS`` after a core reset, as the reset sequence of section Resets does, sees no difference;
- needs the timing models of release 3.1 (``views/`` of its commit).

The timing models of ``tmc_top`` by port group, model slack at SS in ps (setup / hold), against those of release 2.1, which release 3.0 kept (run ``integration_trial`` on the views of each release run):

==========================  =====  ===============  ===============
interface                   mode   release 2.1      release 3.1
==========================  =====  ===============  ===============
stubs                       func   415.0 / 42.1     396.0 / 37.5
tracks                      func   294.7 / 24.6     289.8 / 32.4
candidates                  func   395.8 / 46.7     383.1 / 52.7
AHB-Lite inputs, hresetn    func   1431.9 / 25.2    1481.1 / 31.2
AHB-Lite outputs            func   1849.1 / 127.0   1827.3 / 124.8
``scan_in``                 shift  5573.2 / 20.1    5693.5 / 26.2
``scan_out``                shift  5485.3 / 84.1    5477.3 / 91.0
==========================  =====  ===============  ===============

The ``core_clk`` mean at SS is 217.6 ps on ``tmc_top`` (222.9 ps in release 2.1) and 240.2 ps on the derivative (253.0 ps in release 3.0), so the chip moves its port budgets by the new means.
Power on the workload at TT is 74.69 mW on ``tmc_top`` and 83.36 mW on the derivative, and the static drop 2.33% and 2.34% on VDD.
Each part has a new spare map (``tmc_top_spares.tsv`` and ``tmc_top_h8_spares.tsv`` of its hand-off): 856 and 919 spares of the release 1.1 mix, every cell within 29.0 and 28.84 um of a spare of each type.

Release 2.1
-----------

Release 2.1 clocks the stage registers of the array and of the output row from one clock gate per unit and lays the block out anew with the clock tree of the specification's section Clocking (run ``release_2_1``, ``SIGNOFF PASS tmc_top`` with the release bars).
For the chip, a part of release 2.1:

- changes every mask, from the substrate up: cells, placement, clock tree, hold buffers, spare cells and every wire are new;
- keeps the outline of 318.60 x 79.65 um, the 362 signal pins with their layers, shapes and positions, their order along each edge, and the supply pins at the M7 strap ends of release 1.2, which sign-off's frozen check holds against the final layout of release 1.2 (ports, pins, pin order and outline, 0 changes), so the LEF abstract is that of release 2.0;
- keeps the register map and ``INFO`` of release 1.2 (version 2, 0x02081206 at ``HIDDEN`` 6), so software cannot tell a part of release 2.1 from one of release 1.2 or 2.0;
- needs the timing models of release 2.1 (``views/`` of its commit); the ``core_clk`` mean at SS stays at 223.1 ps against 223.0 ps, so the chip's port budgets stay where release 2.0 put them.

The timing models by port group, model slack at SS in ps (setup / hold), against those of release 2.0 (run ``integration_trial`` on the views of each release run):

==========================  =====  ===============  ===============
interface                   mode   release 2.0      release 2.1
==========================  =====  ===============  ===============
stubs                       func   415.2 / 40.4     415.0 / 42.1
tracks                      func   277.1 / 43.0     294.7 / 24.6
candidates                  func   370.0 / 68.4     395.8 / 46.7
AHB-Lite inputs, hresetn    func   1488.6 / 24.0    1431.9 / 25.2
AHB-Lite outputs            func   1847.3 / 113.4   1849.1 / 127.0
``scan_in``                 shift  5548.8 / 39.4    5573.2 / 20.1
``scan_out``                shift  5506.3 / 94.1    5485.3 / 84.1
==========================  =====  ===============  ===============

At FF the track inputs keep 3.8 ps of hold slack with the models (9.8 ps on release 2.0), so the chip's hold margin on the track stream is smaller.
Power on the workload at TT is 74.51 mW against 75.29 mW in release 2.0 and 74.78 mW in release 1.2, of which the clock network takes 2.25 mW against 3.07 and 2.54 mW and the SRAMs 68.38 mW as before; the static drop is 2.33% on VDD and 1.94% on VSS.
A metal-only change on release 2.1 uses its own spare map: the 856 spares of the same mix are placed anew (``tmc_top_spares.tsv`` of the release 2.1 hand-off, every cell within 28.6 um of a spare of each type), and the spare maps of releases 1.2 and 2.0 do not apply to it.
The metal-only method was tried on this map with two spare inverters ahead of one load, and sign-off's frozen, equivalence and routing checks passed on the changed layout (record ``spare_eco_trial``).

Release 2.0
-----------

Release 2.0 is the RTL of release 1.2 laid out anew with the clock tree of the specification's section Clocking (run ``release_2_0``, ``SIGNOFF PASS tmc_top`` with the release bars).
For the chip, a part of release 2.0:

- changes every mask, from the substrate up: cells, placement, clock tree, hold buffers, spare cells and every wire are new;
- keeps the outline of 318.60 x 79.65 um, the 362 signal pins with their layers, shapes and positions, their order along each edge, and the supply pins at the M7 strap ends of release 1.2, which sign-off's frozen check holds against the final layout of release 1.2 (ports, pins, pin order and outline, 0 changes);
- keeps the register map and ``INFO`` of release 1.2 (version 2, 0x02081206 at ``HIDDEN`` 6), so software cannot tell the two parts apart, and a chip that holds release 1.2 takes release 2.0 with the same floorplan, top routing and software;
- needs the views of release 2.0 (``views/`` of its commit): the ``core_clk`` mean at SS falls from 243.4 to 223.0 ps, so the chip's port budgets move by the new means.

The timing models by port group, model slack at SS in ps (setup / hold), against those of release 1.2 (run ``integration_trial`` on the views of run ``spares_release``, whose port timing release 1.2 kept except on its own stub, AHB and mask paths):

==========================  =====  ===============  ===============
interface                   mode   release 1.2      release 2.0
==========================  =====  ===============  ===============
stubs                       func   373.4 / 61.2     415.2 / 40.4
tracks                      func   227.8 / 50.9     277.1 / 43.0
candidates                  func   391.0 / 56.1     370.0 / 68.4
AHB-Lite inputs, hresetn    func   1445.3 / 25.8    1488.6 / 24.0
AHB-Lite outputs            func   1834.1 / 123.7   1847.3 / 113.4
``scan_in``                 shift  5582.4 / 38.6    5548.8 / 39.4
``scan_out``                shift  5496.8 / 85.3    5506.3 / 94.1
==========================  =====  ===============  ===============

Power on the workload at TT is 75.29 mW against 74.78 mW, of which the clock network takes 3.07 mW against 2.54 mW (the clock gate copies switch in every cycle) and the SRAMs 68.38 mW as before; the static drop is 2.29% on VDD and 1.94% on VSS against 2.34% and 1.94%.
A metal-only change on release 2.0 uses its own spare map: the 856 spares of the same mix are placed anew (``tmc_top_spares.tsv`` of the release 2.0 hand-off, every cell within 29.2 um of a spare of each type), and the spares in use and the spare census of release 1.2 do not apply to it.

Release 1.2
-----------

Release 1.2 adds the register ``STATION_MASK`` at 0x0024 (core domain, read and write, reset 0), whose bit s takes muon station s out of the correlation; a write is refused with ERROR while run is set in the core or an event is in flight (interface specification, section Register map).
``INFO`` reads version 2 in bits 31:24 (0x02081206 at ``HIDDEN`` 6, against 0x01081206 in release 1.1), so software can tell the parts apart.
Nothing else at the ports changes: the same pins, the same port timing budgets and the same abstract.
Release 1.2 is commit ``827cb14``, signed off from a clean checkout in run ``release_1_2_r3`` (``SIGNOFF PASS tmc_top``, with the release bars).

The change is built in metal alone on the spare cells of release 1.1, so the two parts share every cell, filler, tap and clock tree, and the masks from the substrate up to V0 and M1.
The masks that differ are V1, M2, V2, M3, V3 and M4; V4, M5, V5, M6, V6 and M7, the supply straps among them, are those of release 1.1, and sign-off's frozen check holds them.

=============  ==================================  ===============================================
layer          release 1.2 against release 1.1      shapes removed, added (run ``release_1_2``)
=============  ==================================  ===============================================
M1             same                                 0, 0
V1 to M4       changed on 122 nets                  see the record of the change
V4 to M7       same                                 0, 0
=============  ==================================  ===============================================

The change takes 55 of the 856 spares, in 16 groups (the specification lists them, section Changes after RTL freeze), and 801 are left.
The spares that are left no longer meet the bound of 30 um in every place, because the change took the nearest gates of their kinds around the configuration bridge, the AHB slave, the event control and the stub ports:

===========  ======  ===========================  ===========  ======  ===========================
type         left    worst distance (um)          type         left    worst distance (um)
===========  ======  ===========================  ===========  ======  ===========================
SDFHx1       76      26.8                         AO21x1       34      51.1
INVx1        80      27.4                         AO22x1       33      45.9
INVx2        40      29.0                         AND2x2       32      51.3
NAND2x1      76      43.9                         OR2x2        36      44.5
NOR2x1       75      44.1                         XOR2x2       39      27.6
AOI21x1      38      44.0                         XNOR2x2      40      26.8
OAI21x1      38      43.9                         BUFx4        32      46.6
AOI22x1      40      27.1                         SDFHx1 hclk  16      20.0 (east zone)
OAI22x1      36      36.5                         TIELOx1      40
===========  ======  ===========================  ===========  ======  ===========================

``tmc_top_spares.tsv`` of the release 1.2 hand-off lists only the spares that are left.
A further change on release 1.2 starts from its own layout, with the spares in use named in ``build/tmc_top_eco/7_1_metal_spares_used.txt``.

SRAMs
-----

The 17 fakeram macros have no layout in the kit.
The GDS holds an empty cell for each of them (``fakeram_32x46``, ``fakeram7_256x32``, ``fakeram7_128x64``), placed where the database places the macro, so the chip's assembly must replace those cells by the memories' own layouts of the same names and pins.
Sign-off treats them as black boxes at their LEF pins.

The SRAMs have typical timing views only, and sign-off derates them by 10% at every corner.
Every path through an SRAM, the hold repair at the SRAM inputs, the SRAM clock arrivals above, the power and the static drop are therefore estimates, and so are the timing models' internal figures that rest on them.
No port path passes through an SRAM, because every core port is registered next to its pin and the AHB-Lite outputs come from flops, so the port timing above does not rest on them.
When the real memories arrive, the block must be timed and its drop analysed again with their views.

Layout and trimmed stack
------------------------

The block's pin shapes are written on both the pin and the drawing datatype of their layer (for example 40/251 and 40/0 on M4), and each signal pin carries its port name as a label.
The GDS is checked for shapes above M7 (``flow/check_gds_layers.py``) every time it is written.

``flow/trim_stack.tcl`` makes the M1-M7 stack from the installed ASAP7 platform at every build (``make platform``).
It writes the technology LEF without M8, M9 and their vias, the routing tracks, the layer RC set-up and the extraction rules into ``build/platform/asap7_m1_m7/``, and fails if any removed layer is still named.
The chip should read the same technology LEF and tracks, because the block's pins are placed on them.

Checks for integration
----------------------

==========================  =============================================================================================================
target                      what it does
==========================  =============================================================================================================
``check-abstract``          holds the abstract to the netlist's ports, the pin edges and layers of the settings, the routing tracks, the frozen die and sign-off's supply feed points
``check-abstract-bad``      the same check on a copy with a pin on the wrong edge, a supply pin dropped and an obstruction on M8, which must fail
``integration-trial``       the abstract check, then at each corner a top from the views alone: placement, pin access, supply connection and port timing in both modes, compared with flat timing of the routed block
``integration-trial-bad``   the slow corner with the setup arc of one stub input taken out of the model, which must fail
==========================  =============================================================================================================

The targets read the views in ``build/tmc_top/handoff/`` and the routed block of ``build/tmc_top/`` (``VIEWS``, ``BUILD``, ``BLOCK_NETLIST`` and ``BLOCK_SPEF`` name others) and write into ``build/integration/``.
They build no layout and fail on any view that is missing.
