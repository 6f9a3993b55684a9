Interface specification
=======================

This is what a user of ``tmc_top`` sees at its ports and registers.
The function behind it (frames, window test, network, winner and the candidate word) is in the specification, ``doc/plan.rst``.

Ports
-----

=====================  ======  =====  =========  ======  ===============================================
port                   dir     width  clock      edge    meaning
=====================  ======  =====  =========  ======  ===============================================
``core_clk``           in      1                 south   core clock, 1.0 GHz
``core_rst_n``         in      1      async      south   core reset, active low
``trk_valid``          in      1      core_clk   west    track word valid
``trk_sof``            in      1      core_clk   west    start of event, frame cycle 0
``trk_data``           in      46     core_clk   west    track word
``stubN_valid``        in      1      core_clk   north   stub word valid, station N = 0..3
``stubN_sof``          in      1      core_clk   north   start of the station's stub frame
``stubN_data``         in      32     core_clk   north   stub word
``cand_valid``         out     1      core_clk   south   candidate word valid
``cand_sof``           out     1      core_clk   south   first cycle of an output frame
``cand_data``          out     48     core_clk   south   candidate word, zero when not valid
``hclk``               in      1                 east    AHB-Lite clock, 250 MHz, asynchronous to core_clk
``hresetn``            in      1      hclk       east    AHB-Lite reset, active low, released on an hclk edge
``ahb_hsel``           in      1      hclk       east    slave select
``ahb_haddr``          in      16     hclk       east    byte address
``ahb_hwrite``         in      1      hclk       east    write
``ahb_hsize``          in      3      hclk       east    transfer size, only 2 (word) is accepted
``ahb_htrans``         in      2      hclk       east    transfer type
``ahb_hready``         in      1      hclk       east    previous transfer done
``ahb_hwdata``         in      32     hclk       east    write data
``ahb_hrdata``         out     32     hclk       east    read data
``ahb_hreadyout``      out     1      hclk       east    transfer done
``ahb_hresp``          out     1      hclk       east    0 OKAY, 1 ERROR
``scan_en``            in      1                 east    scan shift enable
``test_mode``          in      1                 east    test mode: reset synchronizers bypassed
``scan_in``            in      16                east    scan chain inputs
``scan_out``           out     16                east    scan chain outputs
=====================  ======  =====  =========  ======  ===============================================

Every core-clock data port is registered next to its pin.
``scan_out`` is tied low in the RTL and connected when the chains are stitched.

Register map
------------

Only word transfers (``ahb_hsize`` = 2) to word-aligned addresses are accepted.
Any other size or alignment, an unmapped address and a write to a read-only register get ERROR and change nothing.

===========  ================  ======  ======  ===================================================
address      name              access  domain  contents
===========  ================  ======  ======  ===================================================
0x0000       ``CTRL``          RW      hclk    bit 0 ``RUN``; reset value 0
0x0004       ``STATUS``        RO      hclk    bit 0 ``CORE_RESET``: the hclk side's copy of the core reset is set
0x0008       ``INFO``          RO      hclk    [31:24] version 1, [23:16] 8, [15:8] 18, [7:0] ``HIDDEN``
0x0010       ``EVENTS``        RO      core    [15:0] accepted events, saturating
0x0014       ``OVERRUNS``      RO      core    [15:0] overrun starts, saturating
0x0018       ``SOF_ERRORS``    RO      core    [15:0] missing and misaligned station starts, saturating
0x001C       ``STRAY``         RO      core    [15:0] stray words dropped, saturating
0x0020       ``CORE_STATUS``   RO      core    bit 0 run in the core, bit 1 an event in flight
===========  ================  ======  ======  ===================================================

Unused bits read as zero.
The core counters are cleared by a core reset.

SRAM windows
------------

=================  ======================================================================================
address            contents
=================  ======================================================================================
0x2000-0x3FFF      lookup SRAMs: ``addr[12:10]`` = 2 x station + (0 for A, 1 for B), ``addr[9:2]`` = index
0x4000-0x63FF      weight SRAMs: ``addr[13:10]`` = column, ``addr[9:3]`` = row, ``addr[2]`` = half
=================  ======================================================================================

Weight columns 0 to ``HIDDEN``-1 are the hidden columns and column 8 is the output column.
Other column numbers are unmapped.
Half 0 is bits [31:0] of the 64-bit word and half 1 is bits [63:32].
A write to one half is a read-modify-write in the core, and the other half keeps its value.
A read of one half returns that half.
The track SRAMs are not mapped.

Clocks and resets
-----------------

- ``core_rst_n`` is asserted asynchronously and released through a two-stage synchronizer in the core domain. In test mode the pin is used directly.
- ``hresetn`` is released on an hclk edge, as AHB-Lite requires, so its release is used directly. Its assertion may be asynchronous, so it takes effect through a two-stage synchronizer: the internal hclk reset is asserted two hclk edges after the pin falls and released at the edge at which the pin is sampled high. A reset pulse must last at least four hclk cycles.
- The hclk side keeps its own copy of the core reset. It is asserted at once by ``core_rst_n`` and released two hclk edges after the pin rises.

Outcomes where requests meet
----------------------------

=====================================================================  ==============================================================================
case                                                                   outcome
=====================================================================  ==============================================================================
lookup or weight access while run is set in the core                   ERROR, nothing written
lookup or weight access while an event is in flight                    ERROR, nothing written
register read (0x0010-0x0020) while run is set or events run           OKAY, current value
any core access while ``CORE_RESET`` is set                            ERROR, nothing written
access to 0x0000-0x0008 during a core reset                            served normally
transfer during ``hresetn``                                            not accepted; ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY
transfer in the first cycle after ``hresetn`` is released              served
core reset while a core access is pending                              the access ends with OKAY or ERROR, never hangs; a write may or may not have landed
hclk reset while a core access is pending                              the access is dropped; the core finishes an SRAM cycle that it has started; a later access is never answered by it
event start while a core access is in progress in the core             start ignored, as with run clear
half write to a weight word                                            read-modify-write; the other half keeps its value
run cleared while an event is in flight                                the event completes; later starts are ignored
overrun start                                                          counted; its event dropped; open windows of the event in flight closed
station start missing with an accepted track start                     counted; that station contributes no stubs
station start without a track start                                    counted; ignored
valid word outside its open window                                     counted as stray; dropped
=====================================================================  ==============================================================================
