Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the plan.
Each finding below comes with the case that fails, and the plan was fixed where a fix is listed.
A second review of the plan added cases R2-1 to R2-4, a review of the station mask of release 1.2, worked through its RTL at mode changes, added R3-1 to R3-5, and a review of the clock tree of release 2.0, worked through the layout at mode changes and limits, added R4-1 to R4-10.
A review of the gating change of release 2.1, which clocks the stage registers of the array and of the output row from one gate per unit, worked through its RTL at mode changes and limits and added R5-1 to R5-8.
A review of release 2.1 by reading added R6-1 to R6-4, and a review of the plan of the derivative ``tmc_top_h8`` against its budgets, given the requirements, the specification and the derivative's first layout, added R7-1 to R7-4.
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
R4-1     high      a clock gate copy whose test enable or enable is not its      none needed: in the final layout the 196 gates of core_clk, their 275   review sessions gates_netlist.tcl and chains.tcl in tests/review,
                   gate's stays closed in shift mode or opens on another         copies and the hclk gate all take SE from scan_en through buffers       on 4_1_tree and 6_1_eco
                   condition, so the registers behind it do not shift, and the   alone and CLK from the tree of their own clock, and each copy's enable
                   equivalence check, which merges the copies into their gates   traces to its gate's driver (19 copies through repair buffers or
                   at scan_en 0, cannot see it                                   inverter pairs of even count). Every gate drives 1 to 48 registers,
                                                                                 and the 16 chains hold all 12,058 scan flops in the order of
                                                                                 scan_chains_tree.tsv
R4-2     high      after the stitching by tree walk, a shift path between scan   none needed: 561 of the 12,042 shift paths join two leaves, and the     timing.tcl (FF, shift) and scan_pairs.py in tests/review, and
                   neighbours on different leaves parts high in the tree and     rest share one. At FF in shift mode on the extracted wires the worst    flow/buffer_census.py with the tree order
                   misses hold at FF, which the hold repair of the functional    scan input holds by 7.17 ps (between leaves, 54 paths under 10 ps) and
                   mode alone would not see                                      the worst within a leaf by 12.37 ps. No path within a leaf has a hold
                                                                                 buffer, and 63 between leaves have 73. Both modes list the same hold
                                                                                 ends under 10 ps at every corner, so the repair in functional mode
                                                                                 covers shift
R4-3     medium    an SRAM clock driver that arrives late against the registers  none needed: the 17 SRAM clocks arrive 4.3 to 21.2 ps after the mean    timing.tcl, paths.tcl and sram_table.py in tests/review, FF, TT
                   that write the SRAM loses hold at its inputs at FF, and one   register arrival at FF and 10.6 to 32.5 ps after it at SS. SRAM inputs  and SS
                   that arrives early loses setup on its read paths              hold by at least 11.43 ps at FF (a configuration word register of the
                                                                                 array into column 0) and meet setup by 135.9 ps at SS. Read paths meet
                                                                                 setup by 411.2 ps at SS and hold by at least 161.4 ps. These rest on
                                                                                 the typical SRAM views and are estimates
R4-4     medium    a reset path slows with the new tree, or a register behind a  none needed: no register behind a clock gate has a reset in the RTL     paths.tcl and timing.tcl in tests/review, both modes at SS, TT and
                   gate whose enable is low during a core reset keeps a stale    (they hold data words), and the valid, owned and count bits that a      FF, and the gated processes of the RTL read by hand
                   value                                                         reset clears and the four flops of the reset synchronizers are on
                                                                                 ungated leaves. The synchronized core reset meets setup by 261.3 ps at
                                                                                 SS and hold by 39.1 ps at FF (an SRAM enable). core_rst_n keeps 794.3
                                                                                 ps of its 1 ns bound in functional mode and 519.4 ps in shift mode,
                                                                                 where the bypass takes it to every flop. hresetn holds by 12.6 ps at
                                                                                 FF
R4-5     medium    the hclk tree or a crossing between core_clk and hclk         none needed: hclk has its own tree of 20 buffers for its 130 registers  paths.tcl, clock_means.py and chains.tcl in tests/review, SS, TT
                   depends on the two trees' insertion delays                    (47 behind its one gate), which arrive within 3.1 ps of each other at   and FF
                                                                                 SS, 78 ps before the core_clk mean. The crossings are bounded at 1 ns
                                                                                 without clock latency and keep 842.6 ps (hclk to core_clk) and 795.4
                                                                                 ps (core_clk to hclk) at SS. No chain mixes the two clocks
R4-6     high      with the faster tree a port register stands far from the new  none needed: the core_clk mean is 223.05 ps at SS, 167.13 ps at TT and  port_registers.tcl and port_offsets.py in tests/review, functional
                   mean register arrival, against which the port budgets are     135.65 ps at FF. The port registers of core_clk lie 6.9 ps before to    mode at SS, TT and FF
                   counted, and misses the sign-off bound of 50 ps               22.7 ps after it (g_station[2].u_stub_ingest.data_q[10] at SS), and
                                                                                 those of hclk within 1.8 ps of its mean. The reference pin of the
                                                                                 hand-off SDC is within 2.5 ps of the mean at every corner
R4-7     medium    the integration notes (section Clocks) still give the         measure the Clocks and Port timing tables again on the views of         clock_means.py on timing.tcl in tests/review, SS, TT and FF, and
                   arrivals of the earlier tree (run spares_release), by which   release 2.0 (make integration-trial) and replace them before the        make integration-trial once the notes are updated
                   the chip moves every port budget. Release 2.0 has early and   hand-off, with the clock tree paths quoted for ideal clocks
                   late means of 204.4 and 241.7 ps at SS against 222.7 and
                   264.2 ps there (124.8 and 146.4 ps at FF against 136.9 and
                   160.5 ps), so each moved budget is 12 to 22 ps off
R4-8     low       the clock study's buffer census counts scan neighbours in     make clock-study now passes --chains with scan_chains_tree.tsv to       census.txt of make clock-study on the release 2.0 layout
                   the placement order of scan_chains.tsv, which is no longer    flow/buffer_census.py, whose default is the placement order. The
                   in the layout: 5,595 on one leaf and 6,351 on two, where the  figures of the specification come from the hold chains and stand
                   layout's chains have 11,481 and 561
R4-9     low       scan_en is held constant by both modes, so no timing check    none needed: with the constant lifted, scan_en reaches the last SE pin  scan_enable.tcl in tests/review, SS, TT and FF
                   covers its net, and a slow scan enable would still be moving  782 ps after the port at SS with at most 216 ps of slew (limit 320
                   at the capture edge after the last shift                      ps), under a tenth of the 10 ns shift period, and no slew limit is
                                                                                 missed
R4-10    medium    a copy placed among its registers far from its enable logic   none needed: gate and copy enables meet setup by 168.4 ps at SS and     paths.tcl, timing.tcl, slews.py and gates_netlist.tcl in
                   misses the gating check at its clock pin, or a gated net      hold by 66.7 ps at FF. Register clock pins see at most 48.4 ps of slew  tests/review
                   left without a tree gives slow clock edges behind a copy      at SS and 39.1 ps at TT (sign-off limit 60 ps at TT), and gate clock
                                                                                 pins 56.2 ps at SS. Every gated net reaches its registers, 458 through
                                                                                 a tree of the builder and 14 gates with 1 to 11 registers directly
R5-1     high      with one gate per unit a stage register loads whenever a      none needed: every stage register of both units is read at the edge     make gating-review, on the RTL and on four copies that must fail.
                   valid pair moves anywhere in the unit, so a weight, skew,     after its load (skew row i at j+2+i, bias_sum at j+3, the bias slices   Copies with one live bit left out of an enable fail 4 to 8 of the
                   bias, bias slice, tag or address value of a valid pair could  through stage 10 into output cell 0, h[j] at j+9), and the pair's own   12 testbench runs (+test=random, hclk_reset, run_control and ties
                   be overwritten from an empty slot between its load and its    live bit holds the gate open at that edge. 16,393 valid pairs at        among them) and pass +test=workload
                   use. This matters in an event with few valid pairs, one       HIDDEN 4, 6 and 8, alone or among 17,746 empty slots (11,929 with
                   alone in slot 0 or 143 or none, and in events back to back    unknown scores), match the network and the reference model, and both
                                                                                 gates open in exactly the cycles that the specification gives
R5-2     high      a core reset with the unit gates open, in the middle of an    none needed: the live, slot and valid bits clear at the first reset     make gating-review, +test=core_reset, +test=hclk_reset, make
                   event, leaves stage registers part loaded or lets a pair in   edge, so no score slot follows and both gates close from the second     xcheck-rtl (core reset in frame cycle 100 of an event)
                   flight out after it, or the first event after the reset (a    edge, and the stage registers need no reset. 45 resets of 1 to 5
                   start in the first cycle after the release) finds stale       cycles pass, 32 of them at a random slot of an event with the gates
                   stage registers                                               open, each followed by a start in the first cycle after the release,
                                                                                 and so does a first event after power-on with one valid pair in slot
                                                                                 143. hresetn reaches neither unit
R5-3     medium    a weight read, write or read-modify-write over the load bus   none needed: the gates open on live bits alone, which the load bus      make gating-review, +test=ahb, +test=run_control
                   now meets stage registers that load in more cycles, so the    never sets, and the bridge serves an SRAM access only with run clear
                   read data of a configuration cycle could reach a pair's       in the core and no event in flight. A pair takes its weight word at
                   weights, or the access could open a unit gate                 the edge after its own read. 2,891 accesses between events at three
                                                                                 widths, read-modify-writes among them, read back the expected words
                                                                                 with both gates closed in every cycle of them
R5-4     medium    in shift mode the one gate of each unit must hold its 3,061   none needed at the RTL: the test enable is scan_en as before, and 38    make gating-review, and make scan-sim on the first placed netlist
                   or 540 registers open in every shift cycle, and the first     shifts of 10 to 40 cycles held both gates open in every cycle, with     of release 2.1
                   capture after shift must follow the live bits again           the gates back on the live bits in the first cycle after. A copy with
                                                                                 the array gate's test enable tied low fails. The shift through the
                                                                                 16 stitched chains of the final netlist of run release_2_1 passed
                                                                                 (make scan-sim, 0 mismatches)
R5-5     medium    unknown SRAM read data after a disabled cycle and the         none needed: make xcheck-rtl passes (3,035 core and 756 hclk samples,   make xcheck-rtl, make xcheck-leak, make gating-review, and make
                   unknown features of empty slots now reach the weight, skew,   343,162 register samples inside, none unknown) and make xcheck-leak     xcheck-netlist on the first placed netlist of release 2.1
                   product and sum registers, and could reach the winner's       fails as it must (14,143 unknown). In the unit check the weights of
                   state, the candidate port or a counter                        column 0 were unknown in 34,391 cycles, and no valid score and no gate
                                                                                 enable ever was. The netlist run on the final netlist of run
                                                                                 release_2_1 passed (3,122,947 register samples, none unknown)
R5-6     medium    each unit gate's enable is now an OR of 14 live bits in the   none needed: on the layout of run release_2_1 the enables of the 78     tests/review/paths.tcl on the final layout of run release_2_1 (SS
                   array (16 at HIDDEN 8) and 9 in the output row (11), and it   copies meet setup by 434.6 ps at SS and hold by 110.2 ps at FF, and     and FF, functional mode), and the proof of the final netlist with
                   must reach every copy of the gate across the array zone       every gate enable setup by 94.3 ps and hold by 64.5 ps. The proof of    EQ_MERGE in make signoff
                   (3,061 registers, at least 64 copies of 48), where release    the final netlist merged all 78 copies after finding each copy's
                   2.0 drove each of its 23 stage gates from its own live bit.   enable on its gate's driver through buffers alone. The constraints of
                   The R4-10 figures do not describe these paths                 both modes name no clock gate, so none of them assumed the stage gates
R5-7     medium    the gating study found the stage gates saving 4% on the       open: the requirements make the testbench's sustained workload of full  tests/review/gating/activity.py (in make gating-review); README,
                   workload, whose 24 events carry 144 valid pairs each. A       events the measure of power, and they give no expected occupancy, so    open points
                   partly filled event holds a unit gate open for 14 cycles      the release keeps one gate per unit. Scaled from the study's own
                   after each valid pair, so at a valid share of 0.25 the        figures, events at a valid share of 0.25 would cost about 1.0 mW more
                   array's stage registers load 4.08 times as often as behind    clock power with unit gates than with stage gates, an estimate that no
                   stage gates, and 7.86 times at 0.10                           layout run has measured. The README lists it as an open point
R5-8     low       the specification's Network section and its note on release   section Clocking gets the two unit gates, their copies and their        git grep g_stage_gate, and the specification, section Clocking,
                   2.1 send the reader to section Clocking for the unit gates,   enables with the tree of release 2.1 and its record. The name           once the tree of release 2.1 is recorded
                   which still describes only the stage gates of release 2.0     g_stage_gate is left only in records of release 2.0 and in a docstring
                   and their copies                                              example of flow/gating_study.py, and no script, constraint or check
                                                                                 looks for it
R6-1     low       the record of run release_2_1 named commit 8ea9c97, while     the record names 3bb1c87 with the evidence from the run's own build     record release_2_1
                   the table of runs, the README and the closing figures name    folder (its synthesis stamp reads eco/rtl_1_2, which 3bb1c87 adds)
                   3bb1c87
R6-2     medium    make signoff-1.2 ran sign-off on the RTL of release 2.1, so   the configuration of release 1.2 reads designs/tmc_top_1_2.json, the    make signoff-1.2 (design, rtl and equiv read eco/rtl_1_2; record
                   its name promised a check of release 1.2 that it did not      RTL of this commit with the array and output row of eco/rtl_1_2, which  release_1_2)
                   make                                                          also gives the base and the like-synthesis their file list
R6-3     medium    the integration notes send metal-only changes of release 2.1  the trial runs on the final layouts of release 2.1 and of the           make spare-eco-trial, LEVEL=tmc_top and tmc_top_h8, record
                   to its spare map, but make spare-eco-trial had not run on     derivative, and chooses its spares and nets by rule                     spare_eco_trial
                   release 2.0 or 2.1
R6-4     high      hold at FF on release 2.1 was +0.8 ps by sign-off and +3.8    the derivative's hold passes time the layout on the open extractor's    record hold_gap, sign-off slack of tmc_top_h8
                   ps by the flow's own session on a weight SRAM data pin; the   parasitics, as sign-off does; release 2.1 keeps its layout
                   derivative ended its ECO at +0.5 ps and sign-off read -1.65
                   ps on a track input
R7-1     high      at HIDDEN 8 the north track SRAM stood between two M6 pairs,  M6 pitch of 23.04 um at 8 (three pitches between the centres); the      sign-off ir of tmc_top_h8, integration notes (Derivative)
                   because the pitch of 21.6 um no longer put three pitches      chip's share of the drop given for the derivative from its own sign-
                   between the track SRAM centres (69.12 um apart): placed drop  off figures
                   4.42% on VDD; and the worst point of the ECO stage's
                   estimate moved to the array (2.71% and 2.72% at TT)
R7-2     high      the derivative's hold margin rested on the flow's own         as R6-4                                                                 sign-off slack of tmc_top_h8 at FF in both modes
                   reading at FF, which release 2.1 showed 3 ps kinder than
                   sign-off (R6-4)
R7-3     high      the integration notes gave only tmc_top's outline, supply     a section of the integration notes for the derivative with its          make LEVEL=tmc_top_h8 check-abstract integration-trial
                   pins (176 a net), clock arrivals and drop shares, while the   outline, pins, macros, clocks, drop, timing models by port group and
                   derivative has 335.88 x 83.97 um, 184 VDD and 186 VSS pins    spare map
                   and its own arrivals
R7-4     medium    the derivative's limits leave its outline open until it is    the die area of 28,203.8 um2 is a goal of the derivative's own sign-    sign-off goals of tmc_top_h8
                   recorded, so sign-off would pass any outline                  off configuration until the limits take it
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

The R4 rows were measured on the final layout of release 2.0 (``6_1_eco`` with its SPEF, and ``4_1_tree`` for the copies before any repair), with the committed constraints of each mode and one corner to a session of the place-and-route tool's timer, as sign-off times them.
``make clock-review`` repeats the sessions (scripts in ``tests/review``) in about a minute, after ``make clock-study``, whose network table it reads.
Eight rows are hazards of the new tree that hold on this layout, and two are faults of a document and a report.

R4-7 concerns the hand-off, not the layout.
The views in ``views/`` are those of release 2.0, but the integration notes still tabulate the clock arrivals and port slacks of run ``spares_release``, and the new tree is faster by 12 to 22 ps:

======  ==========================  ===========================
corner  notes, early and late mean  release 2.0, early and late
======  ==========================  ===========================
SS      222.7, 264.2                204.4, 241.7
TT      167.9, 197.8                153.5, 180.7
FF      136.9, 160.5                124.8, 146.4
======  ==========================  ===========================

The figures are in ps, for the 11,932 registers of ``core_clk``, with the specification's driver at the clock pin, the SPEF of the layout and the 5% derates.
The budgets of the block itself are counted against its own mean and hold (R4-6), so only the chip's use of the notes was wrong.
The Clocks and Port timing tables of the notes now come from the integration trial of run ``release_2_0``; the model's clock tree path that they quote for ideal clocks is still that of run ``signoff_final``.

R4-8 concerned the clock study.
``make clock-study`` called ``flow/buffer_census.py`` without ``--chains``, so the census read ``scan_chains.tsv``, the order stitched after global placement, and reported its neighbours as if they were the layout's.
Given ``scan_chains_tree.tsv``, as the target now does, the census finds 11,481 shift paths within a leaf with no hold buffer, and 561 between leaves, 63 of them with 73 hold buffers, which agrees with the restitch's own count and with R4-2.

The R5 rows were worked through the RTL of release 2.1 with the testbench, the four-state check, the reference model and a unit check of the two changed units (``make gating-review``, scripts in ``tests/review/gating``), which takes about ten seconds.
``make bench`` passes all 12 runs on this RTL, with a latency of 199 cycles and an event interval of 150.
The unit check runs the array and the output row alone in the four-state simulator at ``HIDDEN`` 4, 6 and 8.
It loads every weight word over the load bus, then plays 80 random events after a first one: full and empty events, events with a single valid pair, partly filled events whose empty slots carry unknown features and tags, and short bursts, back to back or apart, with load bus accesses, shifts and core resets between and inside them.
Every slot that leaves the output row is compared with the network, every valid score also with the reference model, and the state of both unit gates in every cycle with the rule of the specification (section Network).
Four copies of the RTL must fail it: the array gate with its first or its last live bit left out of the enable, the output gate with its last, and the array gate with its test enable tied low.

========  ===========  ===========  ==================  =================  ===========  ======  ======
HIDDEN    valid pairs  empty slots  of them unknown     load bus accesses  core resets  shifts  result
========  ===========  ===========  ==================  =================  ===========  ======  ======
4         5,785        5,508        3,722               707                12           10      pass
6         5,584        5,714        3,904               963                14           9       pass
8         5,024        6,524        4,303               1,221              19           19      pass
========  ===========  ===========  ==================  =================  ===========  ======  ======

The locked testbench finds a live bit left out of either gate's enable as well:

=========================================  ===============  ================================================================================
copy of the RTL                            failing runs     runs
=========================================  ===============  ================================================================================
array gate without its first live bit      8 of 12          errors, random, hclk_reset, large, run_control, ties, station_mask, mask_review
array gate without its last live bit       4 of 12          random, hclk_reset, run_control, ties
output gate without its first live bit     8 of 12          errors, random, hclk_reset, large, run_control, ties, station_mask, mask_review
output gate without its last live bit      7 of 12          errors, random, hclk_reset, large, run_control, ties, station_mask
=========================================  ===============  ================================================================================

``+test=workload`` passes with every copy, because its full events back to back never close a gate.

R5-6 is the one row that this review could not close.
In release 2.0 each stage gate took the live bit of its stage as its enable (a flop, or the AND of the slot and valid flops of its stage), and the worst enable of any gate or copy met setup by 168.4 ps at SS (R4-10).
In release 2.1 the array gate's enable is an OR of 14 live bits, one of them the slot and valid strobes of the pair stream ANDed together, and the tree's cluster copies of the gate, at least 64 for its 3,061 registers, stand all over the array zone, 121.55 by 77.49 um at ``HIDDEN`` = 6.
That logic and a buffered net of that span are new delay on a path that had 168.4 ps to spare, and only the first layout of 2.1 can show what is left.
The equivalence check also merges a copy into its gate only if the copy's enable comes from the gate's driver through buffers or pairs of inverters alone, so a repair that duplicates the OR for its fanout would make ``make equiv`` with ``EQ_MERGE`` fail.

R5-7 concerns the reason for the change, not its function.
The gating study measured the saving on the workload run, whose 24 events carry 144 valid pairs each (testbench figure ``pairs_per_event``), and there a stage gate is closed only in the 13 cycles after each burst.
The specification makes empty slots an ordinary case (tracks without a stub in a window, masked stations, empty track slots), and in a partly filled event a unit gate stays open from each valid pair until that pair has left the unit.
``tests/review/gating/activity.py`` counts the stage register loads per cycle of back-to-back events with independently valid slots, for the registers that the stage gates of release 2.0 held (run record ``gating_study``):

===========  ====================  ==================  =====================  ===================
valid share  array, stage gates    array, unit gate    output, stage gates    output, unit gate
===========  ====================  ==================  =====================  ===================
1.00         2,939                 3,061               518                    540
0.50         1,468                 3,060               259                    536
0.25         732                   2,985               129                    490
0.10         294                   2,313               52                     321
0.05         148                   1,528               26                     194
===========  ====================  ==================  =====================  ===================

The study gives 1,275 uW for the buffers and register clock pins behind the array's stage gates and 227 uW behind those of the output row on the workload.
Scaled by these loads, a valid share of 0.25 costs about 1.14 mW more behind the unit gates, against the 124 uW that the stage gate cells themselves cost, so about 1.0 mW more in all.
The specification states no occupancy at which the clock power is judged, and the workload is the only run that gives the activity for power.

R5-8 lists the places that still name the per-stage gates.
No script, constraint, test or check looks for them, because the flow, the review scripts and the equivalence check find clock gates by their cell and copies by the suffix ``_cN``.

- ``g_stage_gate`` in the docstring example of ``family_of`` in ``flow/gating_study.py``, a function that takes any gate name.
- ``g_stage_gate`` in records of release 2.0 and earlier: ``clock_study`` (3 lines), ``hold_scan_order`` (1 line) and the table by gate of ``gating_study`` (23 rows).
- The stage gates in words: the specification, section Clocking (the cause study of release 1.2) and section Changes after RTL freeze (the note on release 2.1), the records ``clock_study``, ``clock_tree_2_0``, ``gating_study`` and ``hold_scan_order``, and the clock study's line in the table of runs.

The records describe the layouts that they were made on and stay as they are.
