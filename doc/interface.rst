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
0x0004       ``STATUS``        RO      hclk    bit 0 ``CORE_RESET``: a core reset is held by the hclk side's copy
0x0008       ``INFO``          RO      hclk    [31:24] version 2, [23:16] 8, [15:8] 18, [7:0] ``HIDDEN``
0x0010       ``EVENTS``        RO      core    [15:0] accepted events, saturating
0x0014       ``OVERRUNS``      RO      core    [15:0] overrun starts, saturating
0x0018       ``SOF_ERRORS``    RO      core    [15:0] missing and misaligned station starts, saturating
0x001C       ``STRAY``         RO      core    [15:0] stray words dropped, saturating
0x0020       ``CORE_STATUS``   RO      core    bit 0 run in the core, bit 1 an event in flight (frame cycle 2 to the last cycle of its output frame)
0x0024       ``STATION_MASK``  RW      core    [3:0] bit s set takes station s out; reset value 0
===========  ================  ======  ======  ===================================================

Unused bits read as zero.
The core counters and ``STATION_MASK`` are cleared by a core reset, and an hclk reset leaves them as they are.
``INFO`` reads version 1 in a part of release 1.1, which has no ``STATION_MASK``.

A write to ``STATION_MASK`` is taken only while run is clear in the core and no event is in flight, as a lookup or weight write is.
Otherwise it gets ERROR and changes nothing, so the mask never changes inside an event.
A read is served at any time.
What a masked station does to an event is given in the specification, section Station mask.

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

AHB-Lite timing
---------------

A transfer is taken at an hclk edge at which ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high.
NONSEQ and SEQ are served alike, and IDLE and BUSY get a zero-wait OKAY.
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` come straight from flops.
Outside the wait and ERROR cycles of its own transfers, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY.

The registers at 0x0000-0x0008 answer without wait states.
A write to ``CTRL`` takes effect at the end of its data phase, and a read of ``CTRL`` right behind it returns the new value.
Every other mapped address is a core access, which holds ``ahb_hreadyout`` low until the core has answered.
Only one core access is in progress at a time.

==============================================  ===================================
transfer                                        cycles with ``ahb_hreadyout`` low
==============================================  ===================================
``CTRL``, ``STATUS``, ``INFO``                  0
refused at the address decode                   1
``EVENTS`` to ``STATION_MASK`` read             4 or 5
``STATION_MASK`` write                          6 or 7
lookup or weight read                           5 or 6
lookup write                                    7 or 8
weight half write                               8 or 9
lookup or weight access refused in the core     5 or 6 for a read, 7 or 8 for a write
``STATION_MASK`` write refused in the core      7 or 8
==============================================  ===================================

The counts hold at 1.0 GHz and 250 MHz, with ``cfg_done`` 2 cycles after ``cfg_valid`` for lookups and 3 for weights, and the phase of the two clocks decides between the two values.
A core access placed right behind another can wait one cycle more.
The first core access after a core reset that met a pending core access can wait four cycles more, because the core half may first finish an access whose request rose before the hclk side's copy of the core reset met it (``make reset-waits``).

An ERROR response takes two cycles.
In the first ``ahb_hreadyout`` is low and ``ahb_hresp`` high, and in the second both are high.
The address decode refuses a wrong size or alignment, an unmapped address, a write to a read-only register and any core access while the hclk side's copy of the core reset refuses core accesses (section Clocks and resets).
A core access that the copy meets in its data phase raises no request from then on and ends with ERROR, in the fourth cycle of its data phase at the earliest.
The count of a core access that a core reset meets is free.
``ahb_hrdata`` is zero in every cycle except the last cycle of a read that ends with OKAY, where it holds the read data.

A core write goes to the core two hclk cycles after its data is sampled, and ``RUN`` goes to the core's synchronizer two hclk cycles after it is written.
By then an ``hresetn`` fall from before the sampling edge has reached the internal reset, so a write whose data phase was cut by the reset never reaches the core.
The bridge needs a core clock period of at most half the hclk period.

Clocks and resets
-----------------

A count of edges after a pin change names the edge at which the state changes, so a port or an access sampled at that edge still sees the old state.

- ``core_rst_n`` is asserted asynchronously and released through a two-stage synchronizer in the core domain. In test mode the pin is used directly.
- ``hresetn`` is released on an hclk edge, as AHB-Lite requires, so its release is used directly. Its assertion may be asynchronous, so it takes effect through a two-stage synchronizer: the internal hclk reset is asserted two hclk edges after the pin falls and released at the edge at which the pin is sampled high. A reset pulse must last at least four hclk cycles.
  From the third hclk edge after the pin falls, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and ``ahb_hrdata`` is zero until a transfer is taken after the release.
- The hclk side keeps its own copy of the core reset, which catches a core reset of any length. Its first stages are cleared by ``core_rst_n`` at once, and ``CORE_RESET`` reads 1 in a ``STATUS`` read whose address phase is sampled after the pin falls.
  The address decode and the bridge see the copy only through a two-stage synchronizer, so they take the core reset at hclk edges alone. From the second or third hclk edge after the pin falls, the decode refuses core accesses, and a core access in its data phase ends with ERROR from the third or fourth hclk edge after the fall, in the fourth cycle of its data phase at the earliest.
  The copy is released at the second hclk edge after the pin rises, or at the first edge at which the decode refuses, if that is later, and from then on ``CORE_RESET`` reads 0 and core accesses are served. After a core reset of two hclk periods or more, an access sampled at the third hclk edge after the pin rises is therefore served.
  A core access whose address phase falls between the pin's fall and the decode's first refusal is taken, and ends as a core access that the copy meets. Its request can rise before the copy meets it, and after a short core reset the core half serves that request, so such a write can land although the access ends with ERROR.
- From the second core clock edge after ``core_rst_n`` falls until the core leaves reset, ``cand_valid`` and ``cand_sof`` are low and ``cand_data`` is zero. An event cut by a core reset never gives an output frame.
- After ``core_rst_n`` rises, the core needs a few cycles to leave reset and to take up ``RUN`` again. We count as cycle 1 the core cycle that ends at the first edge which samples the pin high. The reset synchronizer releases the core after two edges and the run synchronizer takes two more, so the track and stub ports must be idle (valid and SOF low) in cycles 1 to 3, and a start in cycle 4 is accepted when ``RUN`` is set.

Outcomes where requests meet
----------------------------

======================================================================================  ====================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
case                                                                                    outcome
======================================================================================  ====================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
lookup or weight access while run is set in the core                                    ERROR, nothing written
lookup or weight access while an event is in flight                                     ERROR, nothing written
``STATION_MASK`` write while run is set in the core                                     ERROR, mask unchanged
``STATION_MASK`` write while an event is in flight                                      ERROR, mask unchanged
lookup, weight or ``STATION_MASK`` write right behind a ``CTRL`` write setting ``RUN``  ERROR, nothing written, because ``RUN`` reaches the core ahead of the write
lookup or weight read right behind a ``CTRL`` write setting ``RUN``                     served
``STATION_MASK`` write right behind a ``CTRL`` write clearing ``RUN``                   taken unless an event is in flight when the write reaches the core, one accepted before run fell in the core included
register read (0x0010-0x0024) while run is set or events run                            OKAY, current value
core access that the address decode refuses during a core reset                         ERROR, nothing written (``STATION_MASK`` included)
access to 0x0000-0x0008 during a core reset                                             served normally
transfer during ``hresetn``                                                             not accepted; ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY
transfer in the first cycle after ``hresetn`` is released                               served
core reset while a core access is pending                                               ERROR once the hclk side's copy of the core reset meets it, OKAY if the core's answer came back before; never hangs; a read that ends with OKAY returns the addressed word; a write lands whole or not at all; a request that the core half already sees when it leaves reset is answered with an error and never started; a request that rises after the pin falls, before the copy meets the access, can be served once the core has left a short reset, so the write can land after the reset although the access ends with ERROR
hclk reset while a core access is pending                                               the access is abandoned; the core completes an access that it has taken, without an answer, and a later access is never answered by it; a write lands whole or not at all, with its own address and data
``hresetn`` during the data phase of a ``CTRL`` write                                   ``RUN`` is cleared, and the written value never reaches the core
event start while a lookup or weight access is in progress in the core                  start ignored, as with run clear
half write to a weight word                                                             read-modify-write; the other half keeps its value
run cleared while an event is in flight                                                 the event completes; later starts are ignored
overrun start                                                                           counted; its event dropped; open windows of the event in flight closed
station start missing with an accepted track start                                      counted; that station contributes no stubs
station start without a track start                                                     counted; ignored
valid word outside its open window                                                      counted as stray; dropped
any word or start of a station whose ``STATION_MASK`` bit is set                        dropped; not counted
station words in the cycle in which a ``STATION_MASK`` write lands                      taken with the old or the new value of the station's bit
======================================================================================  ====================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

Port timing
-----------

Port delays are the share of the period taken outside the block, counted from the mean arrival of the clock at the block's registers.
Minimum delays are zero, every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output carries 10 fF.

========================================  =========  ========================  ========================
ports                                     clock      functional mode           shift mode
========================================  =========  ========================  ========================
``stubN_*``                               core_clk   350 ps input              350 ps input
``trk_*``                                 core_clk   500 ps input              500 ps input
``cand_*``                                core_clk   400 ps output             400 ps output
``ahb_*``, ``hresetn``                    hclk       1.8 ns input and output   1.8 ns input and output
``scan_in[14:0]``, ``scan_out[14:0]``     core_clk   100 ps input and output   4 ns input and output
``scan_in[15]``, ``scan_out[15]``         hclk       400 ps input and output   4 ns input and output
========================================  =========  ========================  ========================

The tester takes 40% of the period at the scan ports in shift mode. They carry no data in functional mode, where a tenth of the period only keeps them constrained.
``core_rst_n`` is asynchronous in both modes and reaches its synchronizers within 1 ns.
The request, run and acknowledge signals between the two clocks, and the words that they qualify, are bounded to 1 ns.

Scan
----

Every flip-flop is a scan flop except the six asynchronous-clear stages of the two reset synchronizers (two in the core and four in the hclk side's copy).
The flops form 16 chains, stitched by placement.

=========  =========  ===============================================================
chain      clock      flops
=========  =========  ===============================================================
0 to 14    core_clk   the core flops in 15 strips of equal count, west to east
15         hclk       every hclk flop
=========  =========  ===============================================================

- In shift mode ``scan_en``, ``test_mode``, ``core_rst_n`` and ``hresetn`` are high, and both clock ports carry the 100 MHz tester clock.
- ``scan_en`` holds every clock gate open, and ``test_mode`` takes both resets straight from their pins, past the synchronizers.
- Each stage inverts, since the scan flop has only an inverted output. A chain of L flops shows at ``scan_out`` the bit that entered ``scan_in`` L clocks earlier, inverted when L is odd.
- No chain ends on the first stage of a synchronizer.
- The chain lengths follow the layout, and the stitch lists each chain's flops in order for the shift test.
