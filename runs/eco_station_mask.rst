Metal-only change: STATION_MASK on the spares of release 1.1
=============================================================

Run ``eco_station_mask`` builds release 1.2's ``STATION_MASK`` (specification, sections Station mask and Changes after RTL freeze) in metal alone, on the routed layout of release 1.1.
``make base`` rebuilt that layout from ``eco/rtl_1_1`` and the unchanged RTL; its DEF, netlist and GDS came out identical, byte for byte, to those of run ``release_1_1``.
``make eco-metal`` then applied ``eco/station_mask.tcl`` and routed it in 1 minute 45 s on 8 threads, by the specification's metal-only method.

The patch
---------

The RTL of release 1.2 changes the next state of 37 registers of release 1.1 and adds the four of the mask: the valid and start registers of the four stub ports, the three steps of the start-error count, the bridge's acknowledge error and read data bits 0 to 3, and the AHB slave's capture of a core access (14 address bits and the write bit), response, pending, loaded, settled and read data bits 24 and 25. Comparing the synthesized netlists of both releases on random and address-biased patterns found 34 of them; the three steps are seen only at an accepted start.
The patch gives each of them its new cone on spare cells: 55 spares of 16 groups, listed by part in the specification.

- The four mask bits are the ``core_clk`` spare flops of groups 33, 30, 34 and 31, which keep their clock leaves and their places in the scan chains. ``eco/station_mask_registers.tsv`` names the register of the RTL that each holds.
- The flops give QN alone. Each bit's QN feeds its own write mux (an OAI22 with the write data's QN) and its read gate beside the flop, and a BUFx4 there and one half way drive the 140 to 240 um to the stations' gates. Without the buffers the flop drove that branch with 0.9 ns of slew at SS, against the limit of 0.32 ns (sign-off's electrical check of the first layout).
- Gates go where the nets they join run on M4 and below. Fifteen nets of release 1.1 that run above M4 (the address and data QNs of the bridge, the bridge decode, the core reset's copy, four AHB address inputs, the AHB decode, the INFO select and one mask flop's scan link) only gain pins. A first patch that inserted the start-error gate of station 0 at a net above M4 was refused by the patch stage; the revised RTL of R3-1 needed no gate there.
- One net, ``_13978_``, gains its branch from its driver (``eco_branch_from``): joined to its held wires near its load, the new wire came within a line-end keep-out of ``_13963_``.

Routing
-------

::

   flow: eco_patch wire of the base layout 345022.807 um
   flow: eco_patch nets changed 119, spares taken 55
   flow: eco_route held 49372 nets with 962273 shapes
   flow: eco_route router violations in the scratch session 213
   splice: 104 nets routed in full, 15 branches
   flow: eco_layout router violations after the repair 0
   flow: eco_layout router violations 0
   flow: eco_layout antenna violations 0
   flow: eco_layout wire of the changed layout 347671.694 um
   upper: 6540 nets with 108151 wires and vias above M4 in the base, 0 changed, special nets equal

The 213 violations of the scratch session are shorts and line ends between held wires and pins that the branches leave out there, which the spliced layout does not have, and the four line-end keep-outs next to held wires that the repair on the whole layout mended.
That repair moved three other nets (``_05552_``, ``_11542_``, ``net1244``) on M1 to M4 and nothing above.

=================================  =========================================================
figure                             value
=================================  =========================================================
cells added, removed, moved        0, 0, 0 (sign-off's frozen check, 12 of 12 items)
spares taken                       55 of 856, in 16 groups
nets with new pins                 119 (51 new, 68 of release 1.1)
nets with changed wires            122 (the 119 and three neighbours moved on M1 to M4)
wire                               345,022.8 um to 347,671.7 um, +2,648.9 um
router violations, antennas        0, 0
=================================  =========================================================

The routed shapes of the changed layout against release 1.1 (``tests/eco_trial/compare_routes.py``); COMPONENTS and SPECIALNETS are unchanged:

=====  ====  =======  =====
layer  nets  removed  added
=====  ====  =======  =====
M1     0     0        0
V1     120   321      386
M2     122   510      820
V2     118   245      802
M3     118   210      912
V3     87    45       827
M4     87    24       431
V4-M7  0     0        0
=====  ====  =======  =====

The PINS section of the DEF differs only in the ``+ SPECIAL`` attribute that the DEF reader gives the supply pins; sign-off's ``pins`` and ``ports`` items found no change.

Timing
------

Each corner and mode was timed in a session of its own on the extracted layout (``make eco-timing``), with the flow's constraints, against the rebuilt release 1.1.
The patch column is the worst slack through an output of a spare in use.

=======  =====  ===========  ==========  ===========  ==========  ===========  ==========
corner   mode   setup 1.1    setup 1.2   patch setup  hold 1.1    hold 1.2     patch hold
=======  =====  ===========  ==========  ===========  ==========  ===========  ==========
SS       func   +40.9        +35.4       +35.4        +25.1       +27.1        +50.5
SS       shift  +504.1       +417.3      +417.3       +25.1       +27.1        +50.5
TT       func   +306.2       +306.6      +306.6       +13.5       +13.2        +32.1
TT       shift  +619.7       +560.5      +560.5       +13.5       +13.2        +32.1
FF       func   +347.6       +348.4      +462.0       +7.6        +8.0         +20.8
FF       shift  +683.2       +639.4      +639.4       +7.6        +8.0         +20.8
=======  =====  ===========  ==========  ===========  ==========  ===========  ==========

All figures in ps.
At SS the worst functional path of the block now runs through the patch: the start error of station 2 through ``spare_g12_AO22x1_0`` into the start-error adder, 31 um from its gate.
No path of the patch misses hold, so no spare buffer or inverter pair was spent on hold.
Sign-off times the layout with its own derates and constraints: setup +49.3 ps at SS and hold +7.4 ps at FF, as in release 1.1 (its slack check, 42 of 42 items), so the patch's paths are not the worst there.

Not checked
-----------

- When this record was made, the equivalence checker's own proof of the changed netlist against the RTL gave no answer, and sign-off's equivalence check left 104 unchanged registers undecided (record ``release_1_2``). Both proofs of this layout were completed later, with a reference synthesized in two runs and unused spare flops left out of the own check's copy (record ``release_1_2``, run ``release_1_2_r3``); the layout did not change.
- 35 of the 90 DRC windows that hold changed wires were not drawn by any DRC run at the time; later draws are in ``runs/drc_windows.rst``.
- No hold repair was needed, so no spare buffer or inverter pair was tried for hold.
