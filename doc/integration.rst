Integration notes
=================

``tmc_top`` is delivered as a hard block for the chip's sector slice: a rectangle of 318.60 x 79.65 um that uses M1 to M7 only, with its signal pins on all four edges and its supply pins on the north and south edges.
The chip builds no metal above M7, so the block is reached from its sides, never from above.
The ports and registers are specified in the interface specification (``doc/interface.rst``), and the floorplan, grid and clocks in the specification (``doc/plan.rst``).

Views
-----

``make handoff`` writes every view into ``build/tmc_top/handoff/`` from the final database, the result of the ECO stage.

=====================  ==========================================================================================
file                   contents
=====================  ==========================================================================================
``tmc_top.gds``        layout, standard cells merged from the kit's GDS, nothing above M7
``tmc_top.lef``        abstract: outline, signal pins, supply pins, every used layer blocked over the whole block
``tmc_top.v``          final netlist, without taps and fillers
``tmc_top.spef``       parasitics extracted with the M1-M7 rules that the flow derives from the kit
``tmc_top_ss.lib``     timing model at the slow corner (SS, 0.63 V)
``tmc_top_tt.lib``     timing model at the typical corner (TT, 0.70 V)
``tmc_top_ff.lib``     timing model at the fast corner (FF)
``tmc_top_func.sdc``   functional constraints as applied to the final layout
``tmc_top_shift.sdc``  scan shift constraints as applied to the final layout
=====================  ==========================================================================================

Each timing model is written in a session that has only its own corner's libraries loaded.
With several corners in one session the fast model would take the slow corner's clock-to-output delays, which hides hold misses at the chip level.
The models are written from the functional constraints without ``set_driving_cell``, so that no port arc carries the delay of a driver that the chip will supply itself.
The SRAMs have typical views only, so every arc that passes through an SRAM is an estimate at the slow and fast corners.

The committed constraints (``constraints/tmc_func.sdc``, ``constraints/tmc_shift.sdc``) set the port budgets against the mean clock arrival of the block's registers through a procedure that the sign-off tool supplies (``at_mean_arrival``).
The two SDC files of the hand-off carry the same budgets resolved against this layout (``-reference_pin`` on a register clock pin at the mean arrival), so they need no such procedure.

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
- The block's own static drop at sign-off is 2.33% of 0.70 V on ``VDD`` (16.3 mV) and 1.94% on ``VSS``, from the pins to the worst SRAM supply pin.
  The chip's drop up to the pins adds to it, so the chip must hold the block's pins within the remainder of its own drop budget.

The drop is computed with the feed points at the centres of those pins (``[power] sources`` in ``signoff/tmc_top.toml``), with each SRAM at its Liberty power plus the specification's 1.2 mW, about 4.0 mW, and the logic at the activity of the testbench's workload run.
The worst point lies at the track SRAM in the south-west corner.
With 1.2 mW on each SRAM and nothing else, the flow's estimate of the drop is 0.95%.

Layout
------

The fakeram macros have no layout in the kit.
The GDS holds an empty cell for each of them (``fakeram_32x46``, ``fakeram7_256x32``, ``fakeram7_128x64``), placed where the database places the macro, so the chip's assembly must replace those cells by the memories' own layouts of the same names.
Sign-off treats them as black boxes at their LEF pins.
The block's pin shapes are written on both the pin and the drawing datatype of their layer (for example 40/251 and 40/0 on M4), and each signal pin carries its port name as a label.
The GDS is checked for shapes above M7 (``flow/check_gds_layers.py``) every time it is written.

Clocks and timing
-----------------

============  =====  =================================================  ===================================
clock         pin    tree                                               mean register arrival, SS / TT / FF
============  =====  =================================================  ===================================
``core_clk``  south  552 buffers, 6 to 7 levels, 17 SRAM clock buffers  243.6 / 182.5 / 148.3 ps
``hclk``      east   18 buffers, 4 to 5 levels                          145.1 / 107.0 / 85.3 ps
============  =====  =================================================  ===================================

The arrivals are sign-off's, on the extracted layout.
The registers at the ports lie within 15.4 ps of the mean, and the clock skew over all registers is 28.9 ps.

The port budgets of the specification count from the mean clock arrival at the block's registers, and the timing models include the block's insertion delay in every port arc.
The chip balances its own clock tree against the models, which were written from the final routed layout.
Every core clock port is registered next to its pin, and every port has a buffer between the pin and the logic.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 on ``core_clk`` and chain 15 on ``hclk``.
``scan_en`` switches the flops to shift, and ``test_mode`` takes the resets past their synchronizers.
In shift mode both clock pins carry the 100 MHz tester clock.
The chain order is in ``build/tmc_top/scan_chains.tsv`` (chain, clock, position, instance), and every chain of the final netlist is shifted in simulation by ``make scan-sim``.
