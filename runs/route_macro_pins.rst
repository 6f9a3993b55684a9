Detailed route and fill: fakeram pins and filler implants
=========================================================

The first detailed route stopped before routing anything:

::

   [ERROR DRT-0073] No access point for u_output_layer.u_sram.u_macro/rd_out[0] (fakeram7_128x64).
   740 pins have none (fakeram7_128x64/addr_in[0] N: 4, ..., fakeram_32x46/addr_in[0] FN: 2, ...)

Only the SRAMs in R0 (the north weight row) and MY (the two track SRAMs) were named.
Every fakeram pin is an M4 stripe 24 nm tall, and the router reaches it only on an M4 track (pitch 48 nm, offset 12 nm).
The macros had been placed on the row grid (270 nm) alone.
In MX and R180 the pins of those rows happened to fall on tracks, and in R0 and MY they fell 24 nm off.
Rows and tracks come back into step every eight rows, so ``flow/macros.tcl`` now moves each macro by up to four rows, inward first, until its pins lie on tracks.
The north weight row moved 1.08 um down and the track SRAMs by one to two rows.
The route then ran in 10 s with no violation, and it has stayed clean in every later run.

The first fill stopped with ``[ERROR DPL-0050] No fillers found for SLVTN.``: rows next to SLVT cells need SLVT fillers.
The filler list now holds the FILLER and FILLERxp5 cells of both threshold flavors.
The decap cells were left out of it, because their M1 obstructions can meet wires that are already routed.

======================  =================  ===============
detailed route          before             after
======================  =================  ===============
pins with no access     740                0
router violations       (no route)         0
route time              stopped at start   10 s (8 threads)
======================  =================  ===============
