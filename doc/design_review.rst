Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the plan.
Each finding below comes with the case that fails, and the plan was fixed where a fix is listed.
A second review of the plan added cases R2-1 to R2-4, and a review of the station mask of release 1.2, worked through its RTL at mode changes, added R3-1 to R3-5.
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
R3-1     low       a station word with valid and start in the cycle in which a   the start is gated with the same bit as the valid at the port           ``mask_review`` (landing part), fails on the first RTL
                   STATION_MASK write lands has its valid gated at the port      register, and the event controller masks only the missing               of release 1.2 (all 8 mask writes) and passes on the
                   register with the old bit and its start error masked a cycle  start, so every word sees one value of the mask; built on the           fixed RTL
                   later with the new one, so it counts in STRAY and not in      spares like the rest of the change
                   SOF_ERRORS, or the reverse, which neither value gives
R3-2     medium    a STATION_MASK write posted right behind a CTRL write, for    none needed: RUN reaches the core's synchronizer one hclk cycle ahead   ``mask_review``, holds (12 of each)
                   which the interface did not say which run the write sees      of the write's request, so a write behind setting RUN is refused and
                                                                                 one behind clearing it is taken when no event is in flight; now in the
                                                                                 outcome table
R3-3     medium    software clears run and writes STATION_MASK at once while a   none needed: a start needs the core's run copy in frame cycle 1 and     ``mask_review``, holds (start accepted 7 and
                   start arrives, so the mask could change inside an event that  sets in_flight from cycle 2, so a write decoded after run has fallen    ignored 7 times, old mask in every accepted event)
                   slips in                                                      in the core finds the event in flight
R3-4     medium    a core reset cuts a STATION_MASK write with RUN set; the      none needed: a request seen in the core half's first cycle out of       ``mask_review``, holds (one-cycle resets 0 to
                   core's run copy restarts at 0, so a request taken after the   reset gets an error and nothing else, and a later one reaches the       39 ns into the write, RUN set and clear, mask 0
                   reset would write the mask before run is back                 decode no earlier than the run synchronizer refills, with no cycle to   after each)
                                                                                 spare
R3-5     low       hresetn cuts a STATION_MASK write, and the core half may      none needed: the core decodes the request at least two core cycles      ``mask_review``, holds (16 steps each, none
                   finish a write that it has taken, with no answer, while the   before the fall of RUN reaches it, so a write refused for run never     landed with RUN set, 14 with RUN clear)
                   reset clears RUN                                              lands and one taken with run clear lands whole; software reads the
                                                                                 mask back after hresetn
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

R3-1 was a fault of the first RTL of release 1.2.
Its port register of a stub stream loaded the valid gated by the mask bit of the cycle in which the word was at the port, while the event controller masked the start error of that word one cycle later, with the bit of the next cycle.
Only the word in the cycle in which a write lands saw two values.
The landing part of ``mask_review`` drives a word with valid and start on every station in every cycle with run clear, writes the mask eight times, and compares the steps of ``STRAY`` and ``SOF_ERRORS``, which are equal when every word sees one value.
On the first RTL they differed by the number of bits that the write sets, less the number it clears (156 strays against 152 start errors for a write of 0xF after 0).
The start is now gated at the port register with the valid, and the event controller masks only the missing-start term, since a masked station's start register stays low.
``mask_review`` and the other runs pass on this RTL.
