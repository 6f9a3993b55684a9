Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the plan.
Each finding below comes with the case that fails, and the plan was fixed where a fix is listed.
A second review of the plan added cases R2-1 to R2-4.
The last column names the testbench run (``+test=NAME``), the project's own script or the layout run that covers the finding.

=======  ========  ============================================================  ======================================================================  ==================================================================
id       severity  failing case                                                  fix                                                                     covered by
=======  ========  ============================================================  ======================================================================  ==================================================================
DR-01    high      six hidden outputs of 64 times output weights of 90 give      score is 19 bits signed end to end, through the winner state, and       ``large``
                   34,560, which wraps in a 16-bit score, so a stub goes to a    never saturates (range +-162,816 at HIDDEN 8)
                   weaker track
DR-02    high      the weight and lookup SRAMs have no write mask, so writing    only word transfers are accepted; a 32-bit write to half of a           ``ahb``
                   the low then high half of a weight word, or one byte of a     64-bit weight word is a read-modify-write in the core
                   lookup word, stores garbage in the rest
DR-03    medium    eight INT8 output weights fill the 64-bit word at HIDDEN 8    output bias carried as four 4-bit slices in hidden columns 0 to 3,      ``tests/run_hidden.sh`` (HIDDEN 4, 8)
                   and leave no room for the output bias                         so the output word holds only weights at every HIDDEN
DR-04    high      a short core reset just after the request rises clears the    the core half answers a request found raised when it leaves reset       ``bridge_reset``, ``core_reset``; bridge unit testbench
                   acknowledge between two hclk edges, and both halves wait      with an error acknowledge and does nothing else; writes are             (``make bridge-unit``), which fails with the error answer
                   for each other until hresetn                                  acknowledged only after their SRAM cycle; the hclk side keeps its       removed (``make bridge-unit-broken``)
                                                                                 own copy of the core reset
DR-05    high      with a two-stage synchronizer on hresetn the slave is still   the release of hresetn is used directly (released on an hclk edge       ``hclk_reset``
                   in reset when the first transfer after release completes      by AHB-Lite)
DR-06    medium    software clears run and writes a weight at once; a start      the core half decides from its own run copy, the one that gates         ``run_control``
                   accepted before the core sees run fall lets the write land    starts, and from its own in-flight state, and refuses with ERROR
                   during that event
DR-07    high      the zones of the first plan left 10 um for the winner,        zone widths derived from macro widths and cell area at 52% for          placement run, CI floorplan check
                   output, AHB slave and bridge, 156% full                       every HIDDEN, east zone at least 40 um
DR-08    high      seven or nine 16.72 um weight SRAMs with halos do not fit     weight SRAMs in two rows north and south of the array, pins facing      placement at HIDDEN 8
                   in one row of the array zone                                  the grid
DR-09    medium    hold buffers on about 950 SRAM inputs (near 5,000 cells)      the sizing rule counts placed instances with tree, repair and hold      sizing note in the specification
                   were missing from the instance budget                         buffers; each macro's pin edge keeps placeable rows
DR-10    medium    AHB outputs loaded from registered inputs answer a refused    output flops are loaded from a decode of the live hsel, htrans and      protocol assertions in every run,
                   write with OKAY and cannot give a zero-wait IDLE              hready inputs                                                           ``ahb``
DR-11    medium    raising HIDDEN to reach 50,000 instances adds logic only to   not changed: the requirements fix the size and allow HIDDEN 4 to 8,     sizing note in the specification
                   reach a size                                                  and every added column is a hidden unit of the network
R2-1     high      after a one-cycle hresetn during a read-modify-write, the     the core half notes a fall of the request during an access,             ``hclk_reset``; bridge unit testbench (``make bridge-unit``),
                   old access's acknowledge answers the first new access with    finishes the access without acknowledging it and treats a request       with load bus units of up to 8 cycles and internal hclk
                   wrong data or a false OKAY                                    raised since as new; the hclk half raises a request only when the       resets of two edges, which fails with the suppression removed
                                                                                 acknowledge is low                                                      (``make bridge-unit-broken``)
R2-2     high      an asynchronous fall of hresetn inside the setup window       internal hclk reset is hresetn ORed with its two-stage synchronized     reasoning; ``hclk_reset``
                   clears the address and data flops while the request flop      copy (assertion synchronized, release direct); minimum pulse of
                   captures 1, so zeros are written to an address no one wrote   four hclk cycles; request address and data registers have no reset
R2-3     medium    an overrun start at frame cycle 10 would let its tracks       an overrun start closes every open window of the event in flight;       ``errors``
                   become slots 10 to 17 of the event in flight                  words are then stray until the next accepted start
R2-4     medium    supply pins along whole M7 straps hide the drop along the     supply pins only at the north and south ends of the M7 straps, IR       sign-off ``ir``: 2.33% VDD, 1.94% VSS (run ``signoff_final``)
                   straps, which chip integration feeds only at their ends       sources there, stated in the integration notes
=======  ========  ============================================================  ======================================================================  ==================================================================

Two of these fixes cannot be shown failing from the ports of the block.
The hclk side aborts a pending core access as soon as its own copy of the core reset is set, so the core half's error acknowledge after a short core reset (DR-04) is never the answer that the bus sees.
A legal ``hresetn`` pulse lasts at least four hclk cycles, which is longer than the longest core access, so the old acknowledge of R2-1 has always been dropped before a new request rises.
The block's testbench passes with either mechanism removed.
Both are checked instead by a unit testbench of the bridge (``make bridge-unit``), which drives its two resets and its request directly, with load bus units of 2 to 8 cycles, and fails with either mechanism removed (``make bridge-unit-broken``).

The unit testbench also showed that the R2-1 protection needs the internal hclk reset to last at least two hclk edges.
With a reset of one edge, an acknowledge still inside the core-to-hclk synchronizer answered the next request in 5 of 40 seeds (for example a read of 0x3024 answered OKAY with another word).
At the block's port the minimum ``hresetn`` pulse of four hclk cycles always gives at least two edges, so the case cannot arise there, and the unit testbench keeps to two edges or more.
R2-1 is therefore closed by the listed fix together with the minimum pulse, not by the fix alone.

