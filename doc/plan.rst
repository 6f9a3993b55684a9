Thalassa-TMC sector correlator
==============================

The block correlates the tracks of one 60-degree phi sector with the muon stubs of its four stations.
For every track it keeps the two stubs nearest to the expected position in each station, scores each of the 144 track-stub pairs with a small INT8 network, and gives each stub to the track that scores highest.
Tracks left with stubs in fewer than two stations are dropped, and the survivors leave as candidates.
An event arrives every 150 core cycles (one every 150 ns at 1.0 GHz), and the scoring array takes one pair per cycle, so the whole pipeline runs on a fixed schedule and every event leaves at the same latency.

The block is implemented flat as one level, ``tmc_top``, on ASAP7 with the metal stack cut to M1-M7.
This document is the specification.
The ports, registers and the outcome of colliding requests are given in the interface specification (``doc/interface.rst``).

Parameters
----------

================  =========  ===========================================================
name              value      meaning
================  =========  ===========================================================
``HIDDEN``        6 (4..8)   hidden columns of the network, one weight SRAM each
tracks            18         track slots in an event
stubs             8          stub slots per station, 4 stations
pairs             144        18 tracks x 4 stations x 2 nearest stubs
event interval    150        core cycles between accepted events, at least
================  =========  ===========================================================

Words
-----

Track word (46 bits, ``trk_data``)

=========  =======  ===========  ===========================================
bits       field    format       meaning
=========  =======  ===========  ===========================================
[45:43]    quality  unsigned 3   reconstruction quality
[42:38]    pt       unsigned 5   transverse momentum code
[37:26]    eta      signed 12    track eta
[25:14]    phi      unsigned 12  track phi, wraps at 4096
[13:0]     curv     signed 14    signed curvature (charge over momentum)
=========  =======  ===========  ===========================================

The rank word of a track is ``{quality, pt}``, 8 bits, as in the ranking words of the sorter described in "The Muon Sorter in the CMS Drift Tubes Regional Trigger", section II.
A higher rank word is the better track.

Stub word (32 bits, ``stubN_data``)

=========  =======  ===========  ===========================================
bits       field    format       meaning
=========  =======  ===========  ===========================================
[31:20]    phi      unsigned 12  stub phi, same units as the track phi
[19:8]     eta      signed 12    stub eta, same units as the track eta
[7:0]      bend     signed 8     bending angle of the stub
=========  =======  ===========  ===========================================

Candidate word (48 bits, ``cand_data``)

=========  ===========  ======================================================
bits       field        source
=========  ===========  ======================================================
[47:40]    rank         track quality and pt, ``{quality, pt}``
[39:28]    phi          track phi
[27:16]    eta          track eta
[15:12]    stations     station mask: bit s is set when the track owns a stub of station s
[11:7]     slot         track slot, 0 to 17
[6:0]      curv         track curvature bits [13:7] (charge and coarse curvature)
=========  ===========  ======================================================

Lookup words
~~~~~~~~~~~~

Each station has two 256x32 lookup SRAMs, A and B, read at the same index.
The index of a track is ``{curv[13:10], eta[11:8]}`` (curvature bin in the upper four bits).

Lookup A

=========  ==========  ===========  =============================================
bits       field       format       meaning
=========  ==========  ===========  =============================================
[31:20]    phi_exp     signed 12    expected stub phi minus track phi
[19:12]    eta_exp     signed 8     expected stub eta minus track eta
[11:4]     bend_exp    signed 8     expected bend
[3:0]      bend_shift  unsigned 4   right shift of the bend residual
=========  ==========  ===========  =============================================

Lookup B

=========  ==========  ===========  =============================================
bits       field       format       meaning
=========  ==========  ===========  =============================================
[31:24]    phi_half    unsigned 8   phi window half-width
[23:16]    eta_half    unsigned 8   eta window half-width
[15:8]     phi_recip   unsigned 8   phi normalisation, about 32512 / phi_half
[7:0]      eta_recip   unsigned 8   eta normalisation, about 32512 / eta_half
=========  ==========  ===========  =============================================

Weight words
~~~~~~~~~~~~

The weight SRAMs are 128x64.
A pair of track t and station s reads every weight SRAM at the weight index ``{s[1:0], eta[11:7]}`` of its track (7 bits).

Hidden column j (``j < HIDDEN``)

=========  ===========  ==========  ================================================
bits       field        format      meaning
=========  ===========  ==========  ================================================
[8i+7:8i]  w[i]         signed 8    weight of feature i, i = 0..5
[59:48]    bias         signed 12   hidden bias, added as ``bias * 16``
[63:60]    out_bias     4 bits      slice j of the output bias (columns 0 to 3 only)
=========  ===========  ==========  ================================================

The output bias is the signed 16-bit value ``{slice 3, slice 2, slice 1, slice 0}``, where slice c is bits [63:60] of hidden column c.
Bits [63:60] of columns 4 and above are not used.
The bias is carried this way so that the output SRAM holds only weights at every ``HIDDEN`` from 4 to 8, and one read of each SRAM per pair serves the whole network.

Output column

=========  ==========  ==========  ================================================
bits       field       format      meaning
=========  ==========  ==========  ================================================
[8j+7:8j]  v[j]        signed 8    output weight of hidden unit j, j < HIDDEN
=========  ==========  ==========  ================================================

Bits above ``8*HIDDEN-1`` are not used.

Function
--------

Frames
~~~~~~

Cycles are core clock cycles, and a signal is "at the port" in the cycle whose closing edge samples it.

- An event starts in the cycle in which ``trk_sof`` is high at the port, run is set in the core (see below) and the start is accepted. That cycle is frame cycle 0 of the event.
- A start is accepted when no event was accepted before it since reset, or when at least 150 cycles have passed since the last accepted start.
  A start less than 150 cycles after the last accepted one is an overrun. It is counted, and its event is dropped whole.
- The overrun also closes every open track and stub window of the event in flight.
  From that cycle on, valid words are discarded (and counted as stray) until the next accepted start.
  The event in flight keeps the slots that it received before the overrun and is processed on its normal schedule.
- A start that comes while run is clear in the core, or while a lookup or weight access is in progress in the core, is ignored and not counted.
  It leaves the windows of the event in flight as they are.
- A start is taken from ``trk_sof`` alone. A start with ``trk_valid`` low is accepted like any other and has track slot 0 empty.
  In the same way a station SOF with its valid low opens the station's window with stub slot 0 empty.
- Track slot t (t < 18) is the word at the port in frame cycle t. A slot whose ``trk_valid`` is low is empty.
- Stub slot j (j < 8) of station N is the word at the port in frame cycle j, provided ``stubN_sof`` was high in frame cycle 0. A station whose SOF is missing in frame cycle 0 contributes no stubs in that event, and the miss is counted.
- A station SOF in a cycle in which ``trk_sof`` is low is misaligned, and is counted with the misses. A station SOF that comes with a refused or overrun track start is not counted.
  A misaligned SOF neither opens nor closes a window, and the word that comes with it is treated like any other word of that cycle.
- A valid word outside its open window is dropped and counted as stray, one count per word.
- Data words whose valid is low are ignored, wherever they fall.

Window and the two nearest stubs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each valid track t, each station s reads lookups A and B at the track's index.
For each valid stub j of that station:

- ``dphi = (stub.phi - track.phi - phi_exp) mod 4096``, taken as a signed 12-bit number (-2048 to 2047).
- ``deta = stub.eta - track.eta - eta_exp``, exact (14 bits signed).
- The stub is in the window when ``|dphi| <= phi_half`` and ``|deta| <= eta_half``.

Of the stubs in the window, the one with the smallest ``|dphi|`` is nearest (k = 0) and the next is second (k = 1).
Between equal ``|dphi|``, the lower stub slot comes first.
A track with fewer than two stubs in the window of a station has one or no valid pair there.
The pair index is ``p = 8t + 2s + k``.

Features
~~~~~~~~

Six signed 8-bit features are formed for each pair.
``sat8(x)`` clamps x to -128..127, and ``>>>`` is an arithmetic right shift (rounding toward minus infinity).

====  ==================================================  ======================
f     value                                               meaning
====  ==================================================  ======================
f0    ``sat8((dphi * phi_recip) >>> 8)``                  normalised phi residual
f1    ``sat8((deta * eta_recip) >>> 8)``                  normalised eta residual
f2    ``sat8((stub.bend - bend_exp) >>> bend_shift)``     bend residual (9 bits before the shift)
f3    ``s * 32``                                          station, 0, 32, 64 or 96
f4    ``curv[13:6]``                                      track curvature
f5    ``eta[11:4]``                                       track eta
====  ==================================================  ======================

Network
~~~~~~~

For each pair, hidden unit j (j < HIDDEN) computes

- ``acc[j] = sum over i of f[i] * w[j][i] + bias[j] * 16``, exact in 18 bits signed;
- ``h[j] = 0`` when ``acc[j] <= 0``, else ``min(acc[j] >>> 7, 127)``, an unsigned value of 7 bits.

The output unit computes ``score = sum over j of h[j] * v[j] + out_bias``, exact.
Its range is within +-(8 x 127 x 128 + 32768) = +-162,816, so the score is 19 bits signed.
It keeps that width through the winner reduction and never saturates.
The output bias ``out_bias`` is the signed 16-bit number ``{slice 3, slice 2, slice 1, slice 0}``.

The hidden layer is a grid of 6 rows (one per feature) by ``HIDDEN`` columns of multiply-accumulate cells, and the output unit is a row of ``HIDDEN`` cells east of it.
Features move east one column per cycle and partial sums move down the columns, so every column reads its weight SRAM one cycle after the column west of it.
The table counts from the cycle in which a pair is at the array input (cycle 0) and gives the cycle in which each value is held in a register, or for an SRAM the cycle in which its address is at the macro.

================================================  ================
value                                             cycle
================================================  ================
hidden column j reads its weight SRAM              j
weight word of column j                            j + 2
``f[i]`` and ``w[j][i]`` at cell (i, j)            i + j + 2
product ``f[i] * w[j][i]``                         i + j + 3
partial sum of rows 0 to i in column j             i + j + 4
``h[j]``, ReLU and requantization included         j + 9
output column reads its weight SRAM                7
``out_bias`` at output cell 0                      10
``h[j]`` and ``v[j]`` at output cell j             j + 9
score, at the winner                               10 + ``HIDDEN``
================================================  ================

The weight SRAMs are enabled only for valid pairs.
The hidden values and the score of an empty slot are therefore undefined, and so are bits 17 to 0 of its tag at the winner.
Its slot, first, valid and parity bits are kept.

The stage registers of the array and of the output row load in every cycle in which a valid pair moves into any stage of their unit, from one clock gate per unit (section Clocking).
A valid pair moves one stage per cycle, so it always finds its stage loaded from the stage before.
The stages that an empty slot passes through take whatever the stage before holds, and in simulation that can be an unknown value from an SRAM read data port after a disabled cycle.
The slot, first, valid and parity bits load in every cycle and clear on a core reset, and only they decide what the winner takes (section Winner reduction), so no such value reaches the winner's state, the candidate port or a counter (section Four-state reset check).

Winner reduction
~~~~~~~~~~~~~~~~

- Every valid pair competes for its stub. A stub goes to the pair with the highest score.
  On equal score the track with the lower rank word loses, and on equal rank the later track slot loses.
- A track's station mask has bit s set when the track owns at least one stub of station s.
- A track whose mask has fewer than two bits set is dropped. The others survive.
- Ownership is decided once, from all pairs of the event. A stub owned by a track that is then dropped is not given to another track.

For each of the 32 stubs of an event the reduction keeps an owned flag, the best score, its rank word and the owning track slot.
This state is held twice, once for each event parity (tag bit 18), so that an event is resolved and its state cleared while the next event, whose first score can follow the last one by 7 cycles, fills the other.

- Pairs reach the winner in pair order, so the owner of a stub always has an earlier track slot than the pair that challenges it. The challenger takes the stub when the stub has no owner, when its score is higher, or when the scores are equal and its rank word is higher.
- Empty slots take no part.
- The end of an event is found where the slot strobe falls. The station masks and the survivors are formed from the state of the event's parity 2 cycles after its last score, and that state is cleared in the same cycle. The result reaches the candidate stage 3 cycles after the last score.
- A core reset clears the owned flags of both parities.

Output
~~~~~~

Each accepted event gives one output frame of 18 cycles.
``cand_sof`` is high in the first cycle of the frame, also when no candidate survives.
The survivors leave in track-slot order, one per cycle, packed from the first cycle of the frame, with ``cand_valid`` high.
In the remaining cycles of the frame, and between frames, ``cand_valid`` is low and ``cand_data`` is zero.
Frames follow the order of the events, at a fixed latency from the event's frame cycle 0.

The candidate stage reads the track word of each survivor from the track SRAM of the event's parity, lowest track slot first, and the first frame cycle is at the ports 5 cycles after the winner result.
``frame_done`` is high in the last cycle of the frame at the ports.
A core reset clears the output registers by the second clock edge after the pin falls, and a frame that it cuts is not resumed and gives no ``frame_done``.

Run control
~~~~~~~~~~~

The run bit is written in the hclk domain and synchronized into the core.
The core's copy gates event starts, and it decides whether a lookup or weight access may proceed.
An access to a lookup or weight SRAM, and a write of ``STATION_MASK``, is refused with ERROR, and writes nothing, while run is set in the core or while any event is in flight.
An event is in flight from its frame cycle 2, once its start has been decided, until the last cycle of its output frame.
A change of run therefore takes effect at an event boundary: events already accepted complete, and a later start is ignored.

Station mask
~~~~~~~~~~~~

Muon stations lose chambers to noise and high-voltage trips while the trigger runs, and the operators must be able to take a station out of the correlation without reloading its lookups.
Shrinking its windows to half-width 0 is not enough, because the window test counts a stub on the edge as inside, so a stub at zero residual still passes.
The core register ``STATION_MASK`` does it instead (see the interface specification, section Register map), and bit s set takes station s out.

- A station whose bit is set gives no stubs to any event. Its words are neither stored nor counted, its start words included, so a missing or misaligned start and a stray word on that station leave ``SOF_ERRORS`` and ``STRAY`` unchanged.
- A station whose bit is clear follows the frame rules above.
- The drop of tracks with fewer than two stations counts the stations left in. With two stations masked a track survives only with stubs in both others, and with all four masked every output frame comes without candidates.
- Starts, the track window, the 144 pair slots of an event and the latency do not depend on the mask. The candidate word keeps its format, and a masked station's bit is never set in it.

The mask is written under the same rule as a lookup or weight word: only while run is clear in the core and no event is in flight, so every event sees one value.
A refused write gets ERROR and changes nothing, and a read is served at any time.
The core half of the bridge holds the register, a core reset clears it and an hclk reset leaves it.
Each stub port gates its valid and its start with the station's bit before the port registers, so no later stage sees the station, and the event controller counts a missing start only on a station whose bit is clear.

Memories
--------

================  ===============  ==========  =============  ============================  =====================
role              macro            count       size (um)      address                       word
================  ===============  ==========  =============  ============================  =====================
track buffer      fakeram_32x46    2           6.08 x 11.20   track slot                    the 46-bit track word
station lookup    fakeram7_256x32  8           8.36 x 42.00   ``{curv[13:10], eta[11:8]}``  lookup A or B
hidden weights    fakeram7_128x64  ``HIDDEN``  16.72 x 21.60  ``{s, eta[11:7]}``            hidden column word
output weights    fakeram7_128x64  1           16.72 x 21.60  ``{s, eta[11:7]}``            output column word
================  ===============  ==========  =============  ============================  =====================

At ``HIDDEN`` = 6 that is 17 macros and 5,473 um2.
The track SRAMs are ping-pong by event parity and are not mapped on the bus.
The kit ships no model for ``fakeram7_128x64``, so the project's simulation models of all three macros are in ``tb/macros/``, with the LEF's pin names and a write that replaces the word.
Every SRAM wrapper blocks ``ce_in`` and ``we_in`` with a flop of its domain's reset, so they change only at clock edges and stay low while the domain is in reset, and SRAM contents survive a reset.
The core reset falls at any point of the clock period. An access at the first edge after its fall is made from the state before it, one at the second edge only if the fall came too late for the wrapper's flop, and none from the third edge until the edge after the core leaves reset. A hidden column selects its load address with the same flop that enables its load write, so a write at that second edge lands whole at its own address or not at all.
All three have typical timing views only, so sign-off derates them by 10% and marks the paths through them as estimates.

Clocks, resets and modes
------------------------

===========  ============  ===============================  ========  =====================================================
clock        port          func                             shift     domain
===========  ============  ===============================  ========  =====================================================
core         ``core_clk``  1.0 ns, setup uncertainty 30 ps  10 ns     everything but the AHB slave
fabric       ``hclk``      4.0 ns, asynchronous, 120 ps     10 ns     ``tmc_ahb_slave`` and the hclk half of ``tmc_cfg_bridge``
===========  ============  ===============================  ========  =====================================================

Hold uncertainty is 8 ps in both modes.
Mode ``func`` has ``scan_en`` = 0 and ``test_mode`` = 0 (``constraints/tmc_func.sdc``), and mode ``shift`` has both at 1 (``constraints/tmc_shift.sdc``), with the 100 MHz tester clock on both clock ports.

A reset of one clock domain alone does the following.

- Core reset (``core_rst_n``): every bank, window, pipeline and output register of the core is emptied, the counters and ``STATION_MASK`` clear and the SRAM enables are held low. SRAM contents survive. ``cand_valid`` and ``cand_sof`` are low from the second core edge after the pin falls, and an event cut by the reset gives no output frame. The hclk side catches the reset in its own copy, shows it in ``STATUS`` at once, takes it into the decode and the bridge through a synchronizer, so that every hclk flop sees it at the same edge, answers every core access with ERROR from then until the copy is released, and serves ``CTRL``, ``STATUS`` and ``INFO`` as usual. The first event after the reset uses bank 0.
- hclk reset (``hresetn``): the hclk registers clear, so RUN drops to 0 and the core stops accepting events at the next start. Events already accepted complete. A core access in progress is dropped at the bus. The core finishes an SRAM cycle it has started, and its acknowledge never answers a later access. The core's own state, its counters and ``STATION_MASK`` are not touched.

The rules at the ports around each reset are in the interface specification.

``core_rst_n`` may fall at any point of either clock's period, so its fall reaches flops only through the clears of the synchronizers' stages, a synchronizer's first stage, or logic that the reset clears as a whole at the next edge.

- In the core, the synchronizer's output is the synchronous reset of the core flops. Flops that take the fall at the first edge apart are all cleared at the second. The flop in each SRAM wrapper that blocks the enables takes it alone, so the macro pins change only at clock edges.
- The bridge's acknowledge keeps an answer given before the reset while its request is up, because the hclk side may still take it, and its response registers are not loaded again. Whichever value it takes at the edge where the reset arrives, the response registers match it.
- On the hclk side, the copy's stages clear two flops that give ``core_in_reset`` two hclk edges later, and everything in the slave and the bridge reads that signal. The one exception is ``STATUS.CORE_RESET``, which reads the stages into ``ahb_hrdata[0]`` alone, so that a ``STATUS`` read after the fall reads 1. The master's capture of the read data is the second stage of that bit.

``make reset-reach`` checks these rules on the synthesized netlist, and fails on the RTL before the repair (``make reset-reach-bad``): that RTL reached the enables of all SRAM macros, a clock gate enable and 54 hclk flops through logic.

Units and internal interfaces
-----------------------------

====================  =====  =====================================================================================
module                count  job
====================  =====  =====================================================================================
``tmc_top``           1      ports, unit instances, the OR of the configuration read buses
``tmc_track_ingest``  1      port registers and track window, track SRAM pair (ping-pong by event parity), valid bits, bypass of slots 0 and 1, the read sequence that puts one slot on the track bus every 8 cycles, read port for the candidate stage
``tmc_stub_ingest``   4      port registers and window of one station stream, valid and start gated by the station's mask bit, ping-pong flop banks of 8 x 32 bits with valid bits
``tmc_event_ctrl``    1      start acceptance and overrun, bank parity, counters (missing starts of masked stations not counted), events in flight
``tmc_station``       4      lookup SRAMs A and B, window test of 8 stubs against one track, two nearest, features f0 to f2 of each kept pair
``tmc_pair_stream``   1      adds features f3 to f5 and serializes the 8 pairs of each track slot to one pair per cycle, with weight index and tag
``tmc_mlp_array``     1      6 x HIDDEN systolic grid of ``tmc_mac_pe``, one weight SRAM per column, skew registers, ReLU and requantization
``tmc_output_layer``  1      HIDDEN-input output row of ``tmc_mac_pe`` with its own weight SRAM, 19-bit score
``tmc_winner``        1      per-stub best score and owner, per-track station mask, drop of tracks with fewer than two stations, banked by event parity
``tmc_cand_out``      1      candidate words from the track SRAM and the winner result, 18-cycle output frame, output port registers
``tmc_ahb_slave``     1      AHB-Lite slave and the hclk registers
``tmc_cfg_bridge``    1      hclk to core request and acknowledge handshake, core registers with ``STATION_MASK``, read-modify-write over the load bus
wrappers                     ``tmc_sram_32x46``, ``tmc_sram_256x32``, ``tmc_sram_128x64``, ``tmc_clock_gate``, ``tmc_sync``, ``tmc_reset_sync``
====================  =====  =====================================================================================

Load bus
~~~~~~~~

The core half of the bridge reaches the lookup and weight SRAMs over a pipelined load bus, in the core clock domain.

=================  =====  ======================================================================================
signal             width  meaning
=================  =====  ======================================================================================
``cfg_valid``      1      one-cycle request from the bridge
``cfg_write``      1      write (else read)
``cfg_sel``        5      0 to 7: lookup SRAM 2 x station + (0 A, 1 B); 16 + c: weight column c (8 is the output column)
``cfg_addr``       8      lookup index, or weight row in [6:0]
``cfg_wdata``      64     write data; lookups use [31:0]
``cfg_done``       1      one cycle, from the addressed unit, once per request: after the SRAM write, or with read data
``cfg_rdata``      64     read data with ``cfg_done``, zero otherwise; the top ORs the units' buses
=================  =====  ======================================================================================

The bridge issues a request only after the previous one is done.
A unit may register the bus on its way to the SRAM, at a fixed latency of at most eight cycles.
The bridge serves a lookup or weight access only when the core's run copy is clear and no event is in flight, and it raises ``cfg_busy`` from the next cycle until the access ends.
The event controller accepts a start only when the core's run copy is set and ``cfg_busy`` is low, so the datapath and the load bus never use an SRAM in the same cycle.

Pair stream
~~~~~~~~~~~

Every accepted event sends exactly 144 consecutive slots into the array, pair p = 8t + 2s + k in slot p, valid or not.

==================  =====  ==============================================================================
signal              width  meaning
==================  =====  ==============================================================================
``pair_slot``       1      one of the 144 slots of an event
``pair_first``      1      slot 0 of an event
``pair_valid``      1      the slot carries a real pair (valid track, stub in the window)
``pair_feature``    48     f0 in [7:0] up to f5 in [47:40]
``pair_waddr``      7      weight index ``{s, eta[11:7]}``
``pair_tag``        19     [18] event parity, [17:13] track slot, [12:11] station, [10:8] stub slot, [7:0] rank word
==================  =====  ==============================================================================

An empty slot has zero features and stub slot 0 in its tag.
Its weight index and the rest of its tag come from its track word, which is zero when the track slot is empty.
The output layer hands the winner the same slot, first, valid and tag signals, with the 19-bit score, a fixed number of cycles later.

Track read port
~~~~~~~~~~~~~~~

The candidate stage reads the track SRAM of an event's parity through ``trk_rd_en``, ``trk_rd_bank`` and ``trk_rd_slot``.
``trk_rd_data`` (46 bits) is valid in the second cycle after the request.
Writes of one bank happen only in frame cycles 1 to 18 of an event of that parity, which never meet these reads.

Other signals
~~~~~~~~~~~~~

- ``run_core`` (bridge to event controller): the core's synchronized copy of ``RUN``.
- ``cfg_busy`` (bridge to event controller): a lookup or weight access is in progress in the core.
- ``in_flight`` (event controller to bridge): an event is in flight.
- ``frame_done`` (candidate stage to event controller): the last cycle of an output frame.
- ``station_mask`` (bridge to event controller and the four stub ingest units): ``STATION_MASK`` [3:0].
- The four 16-bit counters, from the event controller to the bridge's register read mux.
- Clock gates take ``scan_en`` as their test enable.
- Every SRAM wrapper blocks ``ce_in`` and ``we_in`` with a flop of its domain's reset.

Schedule and latency
--------------------

Every accepted event runs through the front on the same schedule, counted in frame cycles from its frame cycle 0.
A step is listed at the cycle in which its logic works, and its result is held in a register or at an SRAM output from the next cycle on.
The port registers take the word at the port in the same cycle, so the event controller decides a start in frame cycle 1.

The stations take one track slot every 8 cycles.
Each stage register is loaded once per slot and then holds for 8 cycles, and so does the track bus, so a later stage reads an earlier stage's register directly.

==========================================================  ============  =================
step                                                        track slot t  pair p = 8t + j
==========================================================  ============  =================
track word at the port, port register loaded                t
start decided, windows opened (slot 0)                      1
track SRAM write                                            t + 1
bypass register loaded (t = 0 and 1)                        t + 1
track SRAM read (t >= 2)                                    8t + 4
track bus loaded, then held for 8 cycles                    8t + 5
lookup SRAM read                                            8t + 6
lookup words registered                                     8t + 7
expected position (track phi and eta plus the lookup)       8t + 8
residuals of the 8 stubs                                    8t + 9
window test and ``|dphi|``                                  8t + 10
order of the stubs                                          8t + 11
two nearest selected                                        8t + 12
features f0 to f2 registered, then held for 8 cycles        8t + 13
pair selected in the pair stream                                          p + 14
pair at the array input (``pair_slot`` high)                              p + 15
==========================================================  ============  =================

Stub slot j is in its port register in cycle j and written to its bank in cycle j + 1, so the banks are complete from cycle 9, the cycle of the residuals of track slot 0.
The stubs therefore set the schedule, and the track side (SRAM, bypass and lookups) runs ahead of them.

Hazards of the front and how the schedule meets them:

- The track SRAM of an event is written in cycles 1 to 18. The reads of slots 0 and 1 would fall in cycles 4 and 12, so these two slots are also captured in bypass registers and the SRAM is read only from slot 2 (cycle 20) on.
- The candidate stage reads an event's track SRAM a few cycles after its winner result (cycles 178 to 183 at ``HIDDEN`` = 6), and the next write to that bank comes at least 300 cycles after the event's start, so the three kinds of access to one bank never meet.
- The last pair of an event is at the array input in cycle 158, which is cycle 8 of an event that starts 150 cycles later. Its first pair follows in its own cycle 15, so there are exactly 6 empty slots between back-to-back events.
- The stations read an event's stub bank last in cycle 148 (the two nearest of slot 17), and an accepted start clears and writes the other bank.
- ``in_flight`` rises in cycle 2, after the start has been decided, and falls after the last cycle of the output frame. A start needs run in the core, and the bridge refuses SRAM accesses while run is set, so no access can land between frame cycle 0 and cycle 2.
- A core reset clears the stage strobes, the read sequence, the windows, every valid bit and the counters, so no half-processed slot reaches the array after it. The SRAMs keep their contents, and the first event after the reset uses bank 0.

The whole latency runs from frame cycle 0 to the last cycle of the output frame at the candidate ports.
The chain that sets it starts with the last stub slot, and the running total below is for ``HIDDEN`` = 6.

==============================================================  ======  ===========
step                                                            cycles  frame cycle
==============================================================  ======  ===========
stub slot 7 at the port, port register loaded                   7       7
stub bank write                                                 1       8
residuals, window, order, two nearest, features of slot 0       5       13
pair stream                                                     1       14
pair 0 at the array input                                       1       15
pairs 1 to 143 follow, one per cycle                            143     158
hidden layer and output row, score of pair 143 at the winner    16      174
winner resolution                                               3       177
candidate track reads and output registers, first frame cycle   5       182
rest of the 18-cycle output frame                               17      199
==============================================================  ======  ===========

The array and the output row take 10 + ``HIDDEN`` cycles, so the latency is 197 cycles at ``HIDDEN`` = 4, 199 at 6 and 201 at 8, which leaves 13, 11 and 9 cycles against the limit of 210.
The rows after the array input are the stage counts of the array, output row, winner and candidate stage, and the totals were also measured at the ports in simulation of the whole block.

Sizing
------

``HIDDEN`` sets the size of the block, and the target is about 50,000 placed standard-cell instances, counted without fill, decap and taps.
We synthesized and placed the block at every width from 4 to 8 (scan flops in, ``repair_design`` and detailed placement done) and added what the later steps will bring:

- the clock tree, one buffer for every 20 registers and clock gates;
- hold buffers, five on each SRAM input (DR-09): 53 inputs on each track SRAM, 42 on each lookup SRAM and 73 on each weight SRAM;
- timing repair after the tree and routing, 3% of the placed cells, because placement already meets the clock with 30 to 65 ps to spare.

======  ===========  =========  ======  =====  =====  ======  ========
HIDDEN  synthesized  registers  placed  tree   hold   repair  estimate
======  ===========  =========  ======  =====  =====  ======  ========
4       34,515       10,888     36,073  554    4,035  1,082   41,744
5       36,586       11,421     38,040  581    4,400  1,141   44,162
6       38,812       11,962     40,337  608    4,765  1,210   46,920
7       40,990       12,511     42,452  636    5,130  1,274   49,492
8       42,883       13,068     44,554  663    5,495  1,337   52,049
======  ===========  =========  ======  =====  =====  ======  ========

These estimates were taken before the layout was run to the end.
The routed block at ``HIDDEN`` = 6 first counted as follows (a buffer on every port included), with the scan chains in the order of global placement (run ``signoff_final``):

=====================================  ======  ======
step                                   cells   added
=====================================  ======  ======
placed                                 40,700
clock trees and SRAM clock buffers     41,287  587
hold and timing repair after the tree  47,461  6,174
repair on global routes                48,900  1,439
ECO on extracted wires                 48,947  47
=====================================  ======  ======

Scaled by the register count, the same additions give about 51,400 cells at ``HIDDEN`` = 7.
A trial of the whole flow at ``HIDDEN`` = 7, run before the final power grid and macro placement, ended its ECO stage with 51,094 cells, 0 router violations and +70 ps of setup slack on extracted wires (run ``hidden7_trial``).
Both measures put ``HIDDEN`` = 6 nearest 50,000 (1,053 cells under it, against 1,094 over it at 7), so the RTL is frozen at 6 with 17 SRAM macros.

Hold repair had added 8,074 buffers, against the 4,765 of the estimate (DR-09), and 5,464 of them stood on 4,769 chains that ended at a scan input (``SI``), each between two flops on different leaves of the clock tree.
The chains are now ordered again after the tree, leaf by leaf (see Placement and the run record ``hold_scan_order``), and 3,695 hold buffers remain:

=====================================  ======  ======
step                                   cells   added
=====================================  ======  ======
placed                                 40,700
clock trees and SRAM clock buffers     41,287  587
hold and timing repair after the tree  42,757  1,470
repair on global routes                44,264  1,507
ECO on extracted wires                 44,264  0
=====================================  ======  ======

The block therefore held 44,264 standard cells in release 1.0, 5,736 (11%) under the target of about 50,000.
The difference is repair buffers that the block no longer needs, and no cells are added to reach a size.
``HIDDEN`` stays at 6, because the requirements name 17 SRAM macros and the RTL is frozen.

Release 1.1 adds 856 spare cells after global placement (see Spare cells), and counts as follows (run ``spares_release``):

=====================================  ======  ======
step                                   cells   added
=====================================  ======  ======
placed, spares included                41,552
clock trees and SRAM clock buffers     42,183  631
hold and timing repair after the tree  44,337  2,154
repair on global routes                45,789  1,452
ECO on extracted wires                 45,966  177
=====================================  ======  ======

Hold repair added 4,200 buffers, against 3,695 in release 1.0.
The spare flops change the leaves that the tree builder forms, and with them the clock gate branches between which the ``D`` pin hold misses stand (see the run record ``spares_release``).
The block holds 45,966 standard cells, 4,034 (8%) under 50,000.

Floorplan
---------

The die is a 4:1 rectangle with its long edges north and south.
The core sits 1.08 um (four rows) inside it on every side and is sized so that standard cells and macros fill 52% of it.
The cell area is that of the synthesized netlist, with every flip-flop counted at the size of the scan flop that replaces it (SDFHx1 is 0.365 um2 against 0.292 um2 for DFFHQNx1), so the floorplan holds 52% after the scan swap.
Until RTL freeze the outline followed the synthesized area.
At freeze (``HIDDEN`` = 6) it was fixed at the size that the rule gave then: a die of 318.60 x 79.65 um (25,376.5 um2) and a core of 316.44 x 77.49 um (5,860 sites by 287 rows), at 51.9% utilization.
The flow takes these numbers as they stand at the frozen width, and the floorplan check holds the layout to them.

Zones
~~~~~

The zones run west to east with the data: west (track ingest, event control), stations (stub ingest, the four stations, pair stream), array (hidden and output layers) and east (winner, candidate output, AHB slave and bridge).
Cells are counted into a zone by the unit instance that holds them, and the glue logic of the top is shared out in proportion.
A zone is as wide as its cells and macros need at 52% utilization over the full core height, but never narrower than its macros allow.
A zone held at its least width gives up the difference, which the others share in proportion to their area.

=========  ============================================================  ======================================
zone       least width                                                   um
=========  ============================================================  ======================================
west       track SRAM, halo, pin-edge rows: 6.08 + 1.08 + 3.24            10.40
stations   four slices of two lookup SRAMs, four halos, two pin edges     4 x 27.52 = 110.08
array      the fuller SRAM row, 16.72 + 2 x 1.08 + 3.24 per SRAM          66.36 (4, 5), 88.48 (6, 7), 110.60 (8)
east       winner state, candidate output, AHB slave and bridge (DR-07)  40.00
=========  ============================================================  ======================================

The widths that follow from the synthesized netlists:

======  ==================  ======  ========  ======  =====
HIDDEN  core (um)           west    stations  array   east
======  ==================  ======  ========  ======  =====
4       298.08 x 72.90      10.42   150.71    92.83   44.12
5       306.72 x 75.06      10.42   146.12    107.30  42.88
6       316.44 x 77.49      10.42   142.51    121.55  41.96
7       325.08 x 79.65      10.42   138.78    134.95  40.93
8       333.72 x 81.81      10.42   135.32    147.96  40.01
======  ==================  ======  ========  ======  =====

The east zone needs 40 to 44 um at every width, and the nine weight SRAMs of ``HIDDEN`` = 8 fit with 37 um to spare (DR-07, DR-08).

Macros
~~~~~~

Every fakeram has all its pins on the west edge of its R0 view (M4), and macros are never turned by 90 degrees (R0, MY, MX or R180 only).
The orientation therefore decides which side the pins face, and no SRAM pin edge faces north or south.

- The two track SRAMs stand in the north-west and south-west corners in MY, pins east to the ingest logic, with the track pins between them in the middle of the edge.
  Each draws about 4 mW on 68 um2 (its Liberty power and the 1.2 mW estimate), the densest load of the block, and the grid is fed only at the north and south edges (see Power grid), so they stand next to the feed.
- Each station slice is a quarter of the stations zone.
  Lookup A stands at its west end in R180 and lookup B at its east end in MX, both on the south edge, so that both pin edges face the slice's window logic and the read-data pins come at the top, nearest to it.
  The stub banks and the window logic fill the slice above them, under the slice's stub pins.
  B of one slice and A of the next stand back to back, 2.16 um apart.
- The weight SRAMs stand in two rows, north and south of the grid: the columns in order, then the output SRAM, alternate between the north row (R0) and the south row (MX).
  Each row is spread evenly over the array zone, and the read-data pins are at the end nearest the grid.

A fakeram pin is an M4 stripe 24 nm wide, and the router reaches it only on an M4 track.
The M4 tracks (48 nm pitch) and the rows (270 nm) fall in step every eight rows, so each macro is moved by up to four rows from its planned place, inward first, until its pins lie on tracks.
This moves the north row of weight SRAMs 1.08 um down from the core edge.

Rows are cut 1.08 um around every macro.
At each pin edge 3.24 um of rows stay free of other macros and blockages, for the hold buffers (five buffers on each of the 42 inputs of a lookup SRAM take about 1 um of its edge at 50% density) and the repair buffers.
A channel narrower than 10 um between two macros gets a soft placement blockage if no pin edge faces it, because the placer would fill it and routing would then overflow at its mouth.
Blockages stand nowhere else.

Pins
~~~~

=============================================================================================  =====  ===========================================================  =====
ports                                                                                          edge   place                                                        layer
=============================================================================================  =====  ===========================================================  =====
``stubN_*``                                                                                    north  over station slice N                                         M5
``cand_*``                                                                                     south  under the east zone                                          M5
``core_clk``, ``core_rst_n``                                                                   south  gap of the south SRAM row nearest the middle of the edge     M5
``trk_*``                                                                                      west   8.4 um band in the middle of the edge                        M4
``ahb_*``, ``hclk``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``        east   whole edge                                                   M4
=============================================================================================  =====  ===========================================================  =====

Placement
~~~~~~~~~

Taps (TAPCELL_ASAP7_75t_L, also as end caps) stand at most 25 um apart in every row.
Global placement is timing driven, at a target density of 0.60.
The scan chains are stitched by location after it, so that placement and the placed netlist have them, and are ordered again once the clock tree is built (see Clocking).
Every port then gets a buffer of its own, because sign-off allows no port that meets logic directly, and ``repair_design`` and detailed placement follow.
The first placements at ``HIDDEN`` = 6 and 8 left each zone between 13% (west, whose width the track SRAMs set) and 44% of its free area in use, and over 96% of the cells of the stations and array units inside their own zones.
Three quarters of the east units' cells stand in the east zone, and the rest next to the output layer.

Power grid
----------

The grid uses M1 to M7 only.
Without M8 and M9 the chip can reach the block's M7 straps only where they meet its north and south edges, so the supply pins stand there and nowhere else: one pin, 1.08 um deep, at each end of every M7 strap, 176 for each net.
The chip's side of that connection is described in the integration notes (``doc/integration.rst``).
M6 is the horizontal layer that the long east-west buses need, so its straps stay sparse, and the vertical M5 and M7 straps carry the current in from the two edges.

=====  ===========  ================  ===========  ==================================================
layer  width (um)   pitch of a pair   track share  role
=====  ===========  ================  ===========  ==================================================
M1     0.018        0.54 (rows)                    rails along the rows
M2     0.018        0.54 (rows)                    rails along the rows
M5     0.408        2.7               30%          vertical straps down to the rails, over the SRAMs' M4 rails
M6     0.288        21.6              3.3%         horizontal straps between M5 and M7
M7     0.64         3.6               36%          vertical straps from the north to the south edge, pins at both ends
=====  ===========  ================  ===========  ==================================================

M7 straps are at most 0.64 um wide, the widest that the deck allows (M7.W.2).
The M6 and M7 straps are joined by via arrays at a cut pitch of 0.078 um, because the generated arrays stand 34 nm apart and the deck wants 45.
The SRAMs' supply rails are M4, and the M5 straps cross them.

Sign-off counts each SRAM at its Liberty power (2.82 mW at 1.0 GHz) with the specification's 1.2 mW on top, about 4.0 mW, and 17 SRAMs then draw 68 of the block's 74 mW.
The flow's own estimate counts them the same way, with cell power from the timer at its default activity, the grid fed only at the supply pins, and the typical corner (0.70 V).
On the same layout it read 5.96% where sign-off read 5.56%, so it errs slightly high.
We sized the grid with it on placed layouts:

===========  ============  ============  ==================  ==========  ========================================
M5           M6            M7            track SRAMs         worst drop  notes
===========  ============  ============  ==================  ==========  ========================================
0.216 / 5.4  0.288 / 21.6  0.544 / 21.6  middle of the edge  5.75% (1)   first grid, fed at the strap ends only
0.408 / 5.4  0.288 / 21.6  1.0 / 10.8    middle of the edge  5.96%       sign-off 5.56%; M7 too wide for the deck
0.408 / 5.4  0.288 / 21.6  0.64 / 10.8   corners             5.05%
0.408 / 5.4  0.288 / 21.6  0.64 / 5.4    corners             3.76%
0.408 / 5.4  0.288 / 10.8  0.64 / 3.6    corners             2.97%
0.408 / 2.7  0.288 / 21.6  0.64 / 5.4    corners             3.00%
0.408 / 5.4  0.288 / 10.8  0.64 / 2.7    corners             2.78%
0.408 / 2.7  0.288 / 21.6  0.64 / 3.6    corners             2.43%       chosen; 2.44% routed, sign-off 2.33%
===========  ============  ============  ==================  ==========  ========================================

(1) At the slow corner (0.63 V) with 1.2 mW on each SRAM, before sign-off's way of counting SRAM power was known.

The worst point is always at an SRAM, the track SRAMs first: 17 mV there in the routed block, against at most 14 mV for the logic.
Denser M7 alone helps little past a pitch of 3.6 um, because the current then drops mostly on the M5 straps over each SRAM, and denser M5 relieves that.
A grid of its own over each SRAM (M5 at 2.7 um and M6 at 5.4 um in a macro grid) made the drop worse, since the core straps over the macros then stop at their halo.
With 1.2 mW on each SRAM and nothing else, the chosen grid drops 0.95% on VDD and 0.90% on VSS.

Clocking
--------

Release 2.1 gates the core clock by the measured activity of its gates (run record ``gating_study``, made by ``make gating-study``) and builds the tree described below, which revisits that of release 2.0 (run records ``clock_tree_2_0`` and ``clock_tree_2_1``).

Gating
~~~~~~

The workload runs 17.6 us, of which the first 13.7 us load the SRAMs over AHB-Lite and the last 3.6 us carry 24 full events back to back.
A gate is kept where it saves clock power against an ungated branch of the same registers, counting its own cell and copies, the buffers behind it and its registers' clock pins, all at the workload's activity at TT.
Every gate of release 2.0 saved, so no register lost its gate.
The 14 stage gates of the array and the 9 of the output row saved, over one gate for each unit, less than their own cells cost, and they parted neighbouring registers of successive stages in the tree, so each unit now has one gate open in every cycle in which a valid pair moves into one of its stages (section Network).

=========================================================  =====  =========  ==============  ==========================================================
gates                                                      count  registers  enable share    decision
=========================================================  =====  =========  ==============  ==========================================================
``u_mlp_array.u_stage_gate``                               1      3,061      0.206           replaces 14 stage gates (share 0.197), which saved 55 uW over it for 101 uW of cells
``u_output_layer.u_stage_gate``                            1      540        0.205           replaces 9 stage gates (share 0.197), which saved 10 uW over it for 23 uW of cells
``u_winner.u_update_gate``                                 1      66         0.197           kept, saves 92 uW
station gates (lookup, expect, residual, window, order,    28     2,228      0.025           kept, 74 to 351 uW each
select, feature)
stub slot gates ``g_slot[].u_gate``                        64     2,048      0.001           kept, 57 to 65 uW each
winner entry gates ``g_entry[].u_gate``                    64     2,048      0.001 to 0.002  kept, 55 to 69 uW each
results, bypass, pair stream, track bus, load bus and      17     905        0.001 to 0.081  kept, 12 to 152 uW each
bridge gates
no gate                                                    .      1,166      1               registers that load in every cycle
=========================================================  =====  =========  ==============  ==========================================================

Shares are of the whole workload, savings those of release 2.0 (run record ``gating_study``), and the shares of the unit gates those of release 2.1.
The bridge's request gate is on ``hclk``, and the other 175 gates on ``core_clk``.
Every gate keeps its test enable on ``scan_en``, so that shift clocks every register.
The unit gates save less when events are partly filled, since a single valid pair holds its unit's gate open for as many cycles as the unit has stages (design review R5-7).

The tree
~~~~~~~~

- ``core_clk`` enters at the south pin of release 1.2, and the tree builder builds one tree for every core register, clock gate copy and SRAM driver.
  It bounds skew at 40 ps and register clock slew at 60 ps at the slow corner (tools notes, section Place and route), which keeps the register clock pins at 45.1 ps at TT on ``tmc_top`` (40.3 ps on the derivative; sign-off's figure, run ``release_3_2``), under sign-off's 60 ps, and lets more neighbouring registers share a leaf than release 2.0's 45 ps did.
  Its wires are estimated on M5.
- Cluster copies of the two unit gates (``flow/gate_clones.tcl``): before the tree, each unit gate is copied once for each cluster of its registers, found by halving them at the median of the longer side until each cluster holds at most 48 registers within 32 um a side.
  Each copy has the gate's cell, clock, enable and test enable, drives its cluster alone, stands at the cluster's centre and is named after the gate with ``_cN`` (its gated net likewise).
  The other gates are not copied, because a copy's clock pin and the trunk that reaches it switch in every cycle (about 7 uW a copy on the trials), and each stands at the centre of its registers.
  On the layouts of run ``release_3_2`` the array's gate has 66 copies and the output row's 15 on ``tmc_top`` (135 and 23 on the derivative), 256 gate cells on ``core_clk`` in all (333 on the derivative), each an ICGx1 but for the 10 (9) that the balance took to ICGx2.
- The builder builds every tree with a BUFx16f root, those behind the gates among them, so that it balances the gated trees with the cell that stays; the main roots of ``core_clk`` and ``hclk`` then take a BUFx24, which moves every register of the clock alike.
- Once the tree is built, its branches are balanced (``flow/clock_balance.tcl``).
  The builder balances gated against ungated branches coarsely, and the shape of its top levels follows small changes of the netlist, so its skew moved between 34 and 45 ps from one layout to the next (run record ``clock_balance``).
  The register clock arrivals at the slow corner, on the placement estimate, are brought within a window of 20 ps, placed where the fewest registers fall outside it, a late register counting four times.
  From the branch furthest outside, an early branch gets a delay buffer (BUFx4, else BUFx3 or BUFx2) ahead of its register driver or of a cell above it, and a late branch takes the next larger buffer or clock gate.
  A change stands only if it brings the registers closer to the window, and at most 200 changes are tried.
  The buffers are named ``clkbuf_balance_N``.
  The balance reads the slow corner alone, and its delay buffers shrink at the fast corner, so the spread there can be larger.
- Hold is repaired once, on extracted wires at the fast corner alone, in the ECO, with a margin of 0.5 ps (sign-off read 0.3 to 0.5 ps less than the flow): neither the tree's estimate nor the global route's repairs hold.
  On release 2.1 the router's extraction read hold 3 ps kinder than sign-off at an SRAM input (+3.8 against +0.8 ps), so the derivative at ``HIDDEN`` = 8 repairs hold on the parasitics of the open extractor that sign-off runs, extracted from the saved layout before each pass (record ``hold_gap``).
  The other repairs of those stages still insert a few buffers named ``hold``, which the buffer census counts with the rest.
  While it repairs, the fast session bounds slew at 140 ps, the share of the 320 ps limit that the fast corner reaches when the slow one is at it; a session at the slow corner alone then repairs any limit still missed, and a last pass at the fast corner mends real hold misses only.
- The ECO repairs setup on extracted wires to a margin of 45 ps at SS, for the target of +40 ps.
- Once the tree is built, the scan chains are stitched again by leaf, the leaves in the order of a walk of the tree (at each cell its branches in nearest-neighbour order of their centres), so that consecutive leaves share the clock path as far down as the tree allows, and the flops of a leaf in nearest-neighbour order.
  The chains stay 15 of ``core_clk`` flops and one of ``hclk`` flops, spare flops among them (796 or 797 and 131 flops on the layout of run ``release_3_2``); the order is written to ``scan_chains_tree.tsv``.
- The SRAM clock pins come off the clock net before the tree: the builder would give them a macro tree of their own that clocks them early.
  After the tree each SRAM is driven by a BUFx12 of its own, beside its pin edge, fed from the net that drives the leaf nearest to it.
- The spare flops hang on the tree as sinks of ``core_clk`` (hclk spares of ``hclk``), and the scan walk stitches them with their leaves.
- ``hclk`` gets its own tree from the builder in the east zone, for the AHB slave and the hclk half of the bridge.
- The tree's nets carry no non-default rule: sign-off reads the DEF with the kit's nine-metal technology, in which a rule that stops at M7 is an error.
- After the tree the constraints are read again with ``::clock_tree_built`` set, which propagates the clocks and moves the port budgets to the mean clock arrival; setup is repaired at the slow corner, and the ECO repairs setup and limits on extracted wires before hold.
- In shift mode both clock ports carry the 100 MHz tester clock through the same trees; a copy's test enable is the gate's (``scan_en``), so shift clocks every register behind every copy.

Results against releases 1.2 and 2.0 (``make clock-study`` and ``make gating-study`` on the three layouts; the sign-off figures are in the README):

===============================================================  ===============  ===============  ===============
figure                                                           release 1.2      release 2.0      release 2.1
===============================================================  ===============  ===============  ===============
clock gates and copies on ``core_clk``                           196              471              253
clock network power, workload, TT                                2.544 mW         3.066 mW         2.252 mW
root and trunk buffers (cells, power)                            142, 1.611 mW    166, 1.996 mW    111, 1.338 mW
hold buffers (buffer census, every step)                         4,200            2,061            1,370
hold chains at ``D`` pins (chains, buffers)                      2,104, 3,269     627, 1,000       525, 801
buffered ends parted at the root (ends, buffers)                 1,417, 2,122     161, 211         145, 179
buffered ends parted at trunk level 1 (ends, buffers)            608, 619         274, 301         141, 170
hold chains at ``SI`` pins (chains, buffers)                     323, 369         70, 84           104, 112
core_clk skew, SS, extracted (late arrivals)                     33.9 ps          44.7 ps          38.8 ps
mean core register insertion delay, SS, extracted (late)         264.2 ps         241.7 ps         243.7 ps
===============================================================  ===============  ===============  ===============

The own script takes late arrivals with the 5% derate, so its means lie about 5% over sign-off's, which give 242.3, 223.2 and 222.9 ps for the three releases.
These trees missed the skew bound of 25 ps. With the balance by branch, release 3.2 meets it at SS on both parts, and ``tmc_top`` reads 26.9 ps at FF (run record ``clock_balance``).

Cause of the tree of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 laid the RTL of release 1.2 out anew, from the cause study of the release 1.2 layout (run record ``clock_study``, made by ``make clock-study``).


- On release 1.2, 2,104 of the hold chains ended at ``D`` pins (3,269 of its 4,200 hold buffers).
  Traced on the final layout at FF, 1,417 of the 2,434 endpoints that hold repair buffered parted from their launch clock path at the root buffer, with a median of 129 ps of clock path after the parting point, and 608 at the first trunk level (90 ps).
  The two registers of such a path lay 3 to 4 um apart (median).
  982 of them ran from one stage gate of the multiply-accumulate array to another: each of its 14 stage gates clocks a diagonal of the array, up to 433 registers over 144 um, and the tree builder hangs a gate with so wide a tree near the root, so that two neighbouring registers of successive stages share only the root buffer.
  The 5% derate then acts apart on both clock paths after it, about 13 ps at FF, which with the 8 ps hold uncertainty outweighs a short data path.
- On the tree before any repair, the placement estimate found far fewer ends short of hold (618 at FF) than the repairs then buffered: the repair on the tree's estimate (10 ps margin) and on the global route's (5 ps) padded ends that met hold by 20 to 26 ps (median) once the wires were extracted.
- Scan shift paths between leaves parted where the nearest-neighbour order of the leaf centres led them (323 ``SI`` chains).

Spare cells
-----------

The base layers carry groups of spare gates and flops, so that a functional fix found after they are made can be built by changing metal alone.
A fix of about 4 flops and 30 gates in the control logic (a register field written over AHB-Lite, say, and the gating that it drives in the winner reduction or the pair stream) must find the spares it needs near the logic it changes, in every zone.

Group
~~~~~

Every cell of a group is one that the routed netlist already uses for its own logic, at a drive that the flow allows.
All are LVT, like the flops and most of the logic.

==========  =====  ====================================================================
cell        count  use
==========  =====  ====================================================================
SDFHx1      2      register, the design's scan flop
INVx1       2      inversion, select of a mux
INVx2       1      inversion with more drive
NAND2x1     2      gating
NOR2x1      2      gating
AOI21x1     1      and-or gating in one stage
OAI21x1     1      or-and gating in one stage
AOI22x1     1      two-term select, inverted
OAI22x1     1      two-term select, inverted
AO21x1      1      and-or gating
AO22x1      1      2-input mux with an INVx1 on its select
AND2x2      1      enable
OR2x2       1      enable
XOR2x2      1      compare, parity
XNOR2x2     1      compare
BUFx4       1      a long wire back to the logic, hold delay
TIELOx1     1      holds every input of the group low
==========  =====  ====================================================================

A group holds 21 cells on 2.61 um2.
The groups of the east zone hold two more SDFHx1, clocked by ``hclk``, for a register in the AHB slave.
Every gate input and every flop ``D`` is tied low by the group's own TIELOx1, on the net ``spare_gNN_tielo``.
Gate outputs are left open.

Placement
~~~~~~~~~

The groups stand on a grid in each zone, columns by rows, evenly spread over the zone's width and the core's height.
The east zone holds the winner state, candidate output, AHB slave and bridge, which is the control logic most likely to change, and gets a group for about every 400 um2 of core, against about 700 um2 in the stations and array zones.
The narrow west zone needs two groups to reach its north and south ends.
The array zone gets five columns, because its two rows of weight SRAMs leave five openings along each core edge (between the SRAMs and at both ends), and a group must stand in each.

=========  ==============  ======  =====  ==========================
zone       columns x rows  groups  cells  core area per group (um2)
=========  ==============  ======  =====  ==========================
west       1 x 2           2       42     404
stations   5 x 3           15      315    736
array      5 x 3           15      315    628
east       2 x 4           8       184    406
block                      40      856
=========  ==============  ======  =====  ==========================

A group never stands inside a macro's halo (1.08 um), in the rows kept for hold buffers at a macro's pin edge (3.24 um) or on a placement blockage (the channels between macros), and keeps 1 um clear of all of them and of the core edge.
Where a grid point is covered, the group goes to the free place with the least ``|dx| + 2|dy|`` within 30 um, so that it stays in its band of rows and takes the opening next to an SRAM rather than the rows below it.
The largest such move is 16.7 um.
The flow puts each group down after global placement as four rows of cells 3.24 um wide, and detailed placement legalizes them with the rest.

The 856 spare cells are 1.9% of the block's 45,966 placed cells and take 110.2 um2.
On the frozen outline they raise the utilization at the floorplan from 51.9% to 52.4% (7,369.6 um2 of cells and 5,473.2 um2 of macros on a core of 24,520.9 um2).

Distance
~~~~~~~~

Every standard cell must have a spare of each type within 30 um (Manhattan distance between cell centres), and every cell of the east zone an hclk spare flop within 30 um.
The bound follows from the slack of the control logic and the delay of the wire to a group and back.
On the routed layout the control units' registers have at least 152 ps of setup slack at the slow corner (pair stream 152 ps, event control 184 ps, candidate output 199 ps, bridge 221 ps, winner 238 ps), by the flow's timer on the ECO stage's parasitics (``make unit-slack``, run ``spares_release``).
A patch of three gate levels in one group takes about 75 ps there.
Its two legs of wire, from the logic to the group and back, are at most 60 um long, which an x1 gate drives at 0.9 ps/um (5.1 ps/fF and 0.17 fF/um at the slow corner), plus about 5 ps for the wires' own resistance, about 60 ps in all.
That leaves about 15 ps at the worst control endpoint, and a long leg can take the group's BUFx4 (1.4 ps/fF) instead.

The spare census (``make check-spares``) measures the bound on the final layout (run ``release_2_1``; release 1.1's worst was 29.4 um and release 2.0's 29.2 um):

========  ======  ==========  ========  ======================
zone      cells   worst (um)  p95 (um)  type of the worst
========  ======  ==========  ========  ======================
west      551     25.8        24.5      AO21x1
stations  19,080  28.3        23.5      OAI22x1
array     16,765  28.6        22.9      AO21x1
east      5,512   21.1        18.1      BUFx4
block     41,908  28.6        22.9      AO21x1
========  ======  ==========  ========  ======================

The hclk spare flops are at most 20.0 um from any cell of the east zone.

Names, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~

- A spare is named ``spare_gNN_CELL_I``, where NN numbers the groups from west to east (zone by zone, column by column, row by row), CELL is the cell without its library suffix and I counts the cells of that kind in the group. The hclk flops are ``spare_gNN_SDFHx1_hclk_I``.
- Gates and tie cells are ``dont_touch`` from the stage that makes them, so that no repair removes or resizes them, and the tie nets from the clock tree stage on. Placement fixes every spare where it was legalized, and no later stage moves it.
- The spare flops join the clock trees as ordinary sinks: their ``CLK`` is on the ``core_clk`` or ``hclk`` net when the tree is built, and the tree builder gives them leaves of its own choice, on no clock gate. They are kept (``dont_touch``) once the tree is built, because the tree builder stops on a kept flop. A patch therefore needs no change to a clock tree.
- The spare flops join the scan chains. Their ``SE`` is on ``scan_en``, and the chains are stitched again by clock leaf after the tree with the spare flops among the rest. A flop that a patch takes is then scanned with no change to the chains or to the scan order file, and every spare flop's scan path is tested from the start. The longest core_clk chain grows from 790 to 796 flops and the hclk chain from 112 to 128.

Metal-only change
~~~~~~~~~~~~~~~~~

A later functional change is an ECO on the routed database of this release.
The masks are a large share of a part's cost, so the change keeps to the fewest layers it can: its wires and vias lie on M4 and below, and V4 to M7 (the grid straps among them) stay as they are.

1. The changed RTL is synthesized, following the choices that the synthesis of the release wrote wherever the text is the same, so that its unchanged operators are built as in the release's netlist (``make like-synth``). A change of the text gives some unchanged operators new keys, which such a run builds anew; a second run gives each of these the build that the release's list holds at the same place, so that every operator is built as in the release and the prover of the equivalence check relates like forms of each product. That netlist is the reference of the check, and it is proved against the RTL on its own. The changed cones are mapped by hand onto spare types of the groups nearest to the logic they join, in a patch script that names each spare and each pin it moves (``eco/``). No tool computes the patch. A random-pattern comparison of the patched netlist with the synthesized one is a quick check while the patch is written, and the proof comes later.
2. For each spare that is used, its inputs leave the tie net for the patch's nets, and its output gets its new net. A spare flop keeps its clock leaf and its place in its chain, and only its ``D`` and the loads of its output change. The keep (``dont_touch``) of each used spare and net is lifted for the edit and set again afterwards, because the database refuses any change of a kept cell's or net's pins.
3. A gate is inserted where the nets it joins run on M4 and below. A net of the release that reaches M5 or above may gain pins but lose none, because its old wires would still reach a pin that it lost. The patch stage fails on such a net.
4. No cell is added, removed, moved or resized. Hold misses of the patch are mended with spare buffers and inverter pairs, and never with new cells.
5. The patched layout is written as DEF and read into a scratch session, in which every net that the patch leaves alone is held: its wires become special wires, which the routers keep. Nets of the patch that ran on M4 and below lose their wires and are routed again in full. A net that runs above M4 keeps its wires as held wires of its own, and the router adds a branch from them (or from an old pin that the patch names) to each new pin. Global and detailed route run on M2 to M4 alone.
6. The new wires are spliced into the patched DEF, and the spliced layout is read whole. Where a new wire came too close to a held one that the scratch session saw only as a special wire, the router mends it with every wire loaded. It then counts the violations that are left (none may be), and ``check_antennas`` runs. ``flow/check_upper_layers.py`` compares every wire and via above M4, and the special nets, with the release, and fails on any difference.
7. The layout is extracted, and each corner and mode is timed on its own parasitics in a session of its own, with the worst slack through the outputs of the spares in use (``make eco-timing``). The block's views are written again.
8. The spare census runs with the list of spares that the patch took (``flow/check_spares.py --used``). They keep their places and sizes, and a flop its clock leaf and chain, but they leave the tie and output rules. The distance bound is held by the spares of the base layers, used or not, and the distances to the spares that are left are reported beside it.

The ECO gets a sign-off configuration of its own, with the same limits (``signoff/tmc_top.common.toml`` holds what both configurations share), its own targets and a frozen table that compares its layout with this release (``signoff help logic``, section frozen):

.. code-block:: toml

   [frozen]
   start = "build/tmc_top_1_1/6_1_eco.def"   # release 1.1, rebuilt from its RTL
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["V4", "M5", "V5", "M6", "V6", "M7"]

``base_layers`` holds every cell and filler at its place and size, so that only the metal may change, and ``clock_tree`` holds the trees' cells, places and sinks, which the spare flops already are.
``layers`` holds the masks above M4.
``logic`` and ``netlist`` are not kept, because the function changes, and ``files.synth`` is the netlist of the changed RTL, against which the ECO's layout is proved.
That netlist is proved against the changed RTL in turn (``make equiv-reference``), so that the two proofs together tie the ECO's layout to its RTL.
The equivalence check compares the unchanged multiply-accumulate products of the two netlists gate form against gate form, which takes its prover longer than the default time-outs, so the ECO's configuration multiplies them (``patience``).
No ``except`` entry is needed, since no cell is added, removed, resized or moved.
A patch that needs one is not a metal-only change.

The method was first tried on a copy of this release with a change that keeps the function, so that it is proved against the release's own netlist (``make spare-eco-trial``, run ``spare_eco_trial``).
Two spare inverters of group 33 were put ahead of one load of a winner register's output, 6.9 um away, and routed by the incremental global and detailed route of the whole database.
That route changed the four nets whose pins changed and nothing else, on V1 to M4, with no violation and 3.6 um more wire.
On the larger change of release 1.2 the same route gave the new nets wires on M5 to M7 and moved wires of 52 nets above M4, which is why a change is routed in a scratch session with every other wire held.

Changes after RTL freeze
------------------------

Release 1.2 adds ``STATION_MASK`` (see Station mask) after the RTL freeze.
The specification changed because the operators must be able to take a station out of the correlation while the trigger runs, and the RTL change follows from it.
It is built in metal only, on the spare cells of release 1.1, by the method of section Metal-only change.
``INFO`` reads version 2 in a part of release 1.2, so that software can tell it from a part of release 1.1.

The base layers are those of release 1.1, rebuilt by ``make base`` from the RTL of release 1.1, whose five changed files are kept in ``eco/rtl_1_1``, so the base needs no history of the repository.
``eco/station_mask.tcl`` then takes 55 spares of 16 groups (4 SDFHx1, 8 BUFx4, 8 AND2x2, 7 AO22x1, 6 AO21x1, 5 NOR2x1, 4 NAND2x1, 4 OAI22x1, 4 OR2x2, 2 AOI21x1, 2 OAI21x1 and 1 XOR2x2):

==========================  ==============================  =============================================================
part                        groups                          function
==========================  ==============================  =============================================================
mask register               30, 31, 33, 34 (one flop each)  bit N of ``STATION_MASK``: the write data or the held bit, cleared by a core reset
decode and write            29                              a core register access at 0x24 in ``ST_DECODE``, the write taken with run clear and no event in flight, and the error of a refused write
register read               30, 31, 33, 34                  the mask bits into ``ack_rdata[3:0]`` in a mask read
repeaters                   18, 21, 22, 25, 30, 31, 33, 34  a BUFx4 beside each mask flop and one half way, for the 140 to 240 um to the stations
stub ports                  7, 10, 13, 16                   valid and start of each station ANDed with its bit's inverse ahead of the port registers
start errors                12, 13, 15 and one pin moved    the missing start of a masked station not counted
AHB slave                   32, 33                          a word transfer to 0x0024 taken as a core access, not refused
``INFO``                    34                              version 2 in bits 31:24
==========================  ==============================  =============================================================

The registers that the four spare flops now hold are listed in ``eco/station_mask_registers.tsv``, so that the proof of the final netlist pairs them with the registers of the RTL.

Release 2.1 changes the clock gating of the array and of the output row after the RTL freeze.
The run record ``gating_study`` measured what every gate saves and costs on the workload of release 2.0.
Every gate saves against an ungated branch, but the 14 stage gates of the array and the 9 of the output row save, over one gate for each unit, less than their own cells cost, and they part neighbouring registers of successive stages in the clock tree.
Each unit now has one gate for all its stage registers (sections Network and Clocking), and every other gate stays.
The function at the ports, the latency, the register map and ``INFO`` are those of release 1.2, so software can't tell a part of release 2.1 from one of release 1.2 or 2.0, and needs not.

Release 3.1 changes how the core reset's asynchronous fall reaches the logic, in both parts, after a failing case: a fall inside one hclk period could leave the slave's ``issued`` set under a cleared ``core_pending`` and hold the bus for good, and a fall just before a core edge put every SRAM's ``ce_in`` and ``we_in`` in their setup window.
The hclk copy of the core reset is synchronized, each SRAM wrapper blocks its enables with a flop of the reset, and the slave and the bridge keep the outcomes of the interface specification with the later copy (section Clocks, resets and modes, and the run record ``core_reset``).
``tests/reset_edges`` fails on the RTL before the change and passes after it, and ``flow/reset_reach.py`` checks on the netlist where the fall reaches.
Both parts are laid out anew.
The register map and ``INFO`` are those of release 3.0, so software can't tell the parts apart by reading them.

Derivative at HIDDEN = 8
------------------------

The derivative ``tmc_top_h8`` is the RTL of release 2.1 with ``HIDDEN`` set to 8, so it has 8 hidden weight SRAMs and the output SRAM, 19 SRAM macros in all (2 track, 8 lookup, 9 weight).
Its top is a module of its own name, written from ``rtl/tmc_top.sv`` by ``rtl/gen_tmc_top_h8.py`` with only the name and the default of ``HIDDEN`` changed, so that the sign-off bench instantiates it with no parameter override and the hierarchy below it is that of ``tmc_top``.
Ports, pin edges, clocks, modes and the register map are those of ``tmc_top``, and ``INFO`` reads 8 in its ``HIDDEN`` field.
The array and the output row take 10 + ``HIDDEN`` cycles, so the latency is 201 cycles, 9 under the limit of 210, and the pair rate, the 144 pairs of a full event and the event interval of 150 cycles are those of ``tmc_top``.
``make LEVEL=tmc_top_h8`` builds it with the flow of release 2.1 into ``build/tmc_top_h8``, and ``tmc_top`` keeps its own RTL, netlist and layout.

Outline
~~~~~~~

The outline follows the rule of section Floorplan, applied to the first synthesis at 8 (run ``h8_first_layout``):

=============================================  ==================
figure                                         value
=============================================  ==================
synthesized cells (registers)                  42,798 (13,072)
cell area with the flops at SDFHx1 size        7,973.5 um2
macro area (2 + 8 + 9 SRAMs)                   6,195.5 um2
core area for 52%                              27,248.1 um2
core, whole rows and sites                     333.72 x 81.81 um (6,180 sites by 303 rows)
die, 1.08 um margin                            335.88 x 83.97 um (28,203.8 um2)
utilization at the floorplan                   51.90%
=============================================  ==================

The die height solves (4h - 2m)(h - 2m) = A for the core area A and the margin m, with the width four times the height, and is then rounded to whole rows and sites.
Spare cells are added after global placement and are not counted, as at freeze of ``tmc_top``, and take the utilization to 53.0% at placement.
The flow holds the derivative to these numbers (``flow/settings.tcl``), and the floorplan check compares the layout with them.

Zones and macros
~~~~~~~~~~~~~~~~

The zones are those of section Zones at 8: west 10.42 um, stations 135.43 um, array 147.80 um and east 40.07 um.
The array zone is set by its cells, 37.2 um wider than the 110.60 um that its fuller SRAM row needs.
The north row of weight SRAMs holds columns 0, 2, 4 and 6 and the output SRAM, and the south row columns 1, 3, 5 and 7, each spread evenly over the zone, with gaps of 12.8 um in the north row and 20.2 um in the south row.
Both are wider than the 10 um below which a channel is blocked.

Power grid
~~~~~~~~~~

The grid is that of ``tmc_top`` (section Power grid), fed at the north and south ends of the M7 straps, with 184 VDD and 186 VSS pins on the wider die.
An M6 pair must cross the middle of each track SRAM, because they draw the densest current and M5 alone feeds them poorly.
At 6 the centres of the two track SRAMs stand three M6 pitches (64.8 um) apart.
On the taller core at 8 they stand 69.12 um apart, and with the pitch of 21.6 um the north track SRAM was left without an M6 pair, which raised the placed drop to 4.42% on VDD.
The M6 pitch at 8 is therefore 23.04 um, three pitches between the two centres, and the placed drop is 2.97% on VDD and 2.60% on VSS (2.99% and 2.59% for ``tmc_top``).

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The array zone gets six columns of spare groups by three rows, so that the column pitch (24.6 um) is that of ``tmc_top`` (24.3 um), and the other zones keep their grids: 43 groups and 919 cells in all.
The scan flops, the spare flops among them, form 16 chains as at 6: on the layout of run ``release_3_2`` 13,192 flops in 15 core_clk chains of 870 or 871 flops and the hclk chain of 131.

Sizing
~~~~~~

Release 2.1 holds 42,764 placed standard cells, and scaled by the synthesized cell count (42,798 against 38,780 at 6) the derivative would hold about 47,200.
The layout of release 3.0 counts as follows (run ``release_3_0``):

=====================================  ======  ======
step                                   cells   added
=====================================  ======  ======
placed, spares included                45,747
clock trees and SRAM clock buffers     46,461  714
repair on global routes                46,544  83
ECO on extracted wires                 48,023  1,479
=====================================  ======  ======

The derivative holds 48,023 standard cells, 919 of them spares, at 54.4% utilization, and 19 SRAM macros.
Its size is what ``HIDDEN`` = 8 gives, and no cells were added or taken out to reach a count.

Cases at 8
~~~~~~~~~~

The derivative's testbench, ``tests/h8/tmc_tb_h8.sv``, is written from the locked testbench by ``tests/h8/gen_bench.py`` and reads its cases from ``tests/cases_h8/``.
``make LEVEL=tmc_top_h8 bench-h8-files`` writes them with ``model/gen_cases.py --hidden 8 --cover-residuals`` and ``tests/gen_edges.py --hidden 8``, and ``make LEVEL=tmc_top_h8 model-check`` checks them as section Test cases describes.
Two cases need more events at 8 than at 6.

- ties. At 8, 98% of the station 1 pairs in the 300 tie events score below zero and none below -16,384, so bits 14 to 17 of their stored scores are almost always set. The 300 events never showed those bits stuck at 1 in winner entries 14 and 46 (station 1, stub slot 6), and the case covered 2,424 of 2,432 faults. The generator now fills up the pool with 29 events on the rows that score near zero, and the case holds 48 events, 8 of them on those rows, in which every one of the 2,432 faults changes a frame.
- random. Each station passes on the 9-bit dphi and deta of its nearest and its second stub, selected by stub slot, and a stuck bit there changes only the score of that pair. The 20 random events show 227 of the 2,304 such faults (4 stations, 8 slots, 2 stubs, 2 residuals and 9 bits, each stuck at 0 and at 1). The sign-off mutant that holds bit 1 of deta at 0 for the nearest stub of slot 5 in station 0 survived at 8, although the workload catches it at 6.

With ``--cover-residuals`` the generator replays each of these faults in the model and keeps those that change the survivors or masks of an event.
It then draws tie events whose twins are moved by 2^b in phi or in eta (at most 64), each aimed at a bit b that no event shows yet, until every fault shows, and appends a greedy pick of them to the random case.
A low bit moves a score by a step or two, so it shows only between two tracks that score close, and twins this near give such pairs.
For seed 1 it drew 151 events and appended 51, so the case holds 71 events in 12,421 stimulus lines, below the testbench's 16,384.
The generator fails when a fault is left.
A copy with the pool cut to 20 events reported ``random: 1605 of 2304 stuck residual bits of the two nearest stubs change an output frame`` and exited 1, and one without the added events reported 227 of 2,304.
The option is off for ``tests/cases/``, so tmc_top's cases are unchanged.

All twelve runs pass in Verilator and in the simulator, with 150 cycles between events, 144 pairs per event and a latency of 201 cycles.
The random run now takes 62 us of simulated time (53 us before) and the ties run 30 us (27 us), and the twelve runs take 9.9 s of Verilator CPU together.
Sign-off's function checks (``--only lock,design,bench,coverage,mutants``) pass with line coverage 99.6% (711 of 714), branch coverage 98.8% (247 of 250), and 29 of 30 drawn mutants and 20 of 20 in control logic caught.
The random run catches the residual mutant.
The one survivor is the valid-bit clear aimed at the other bank (station 3, bank 0, slot 6) of section Verification, in the stub ingest, which does not depend on HIDDEN.

Trimmed stack
-------------

``flow/trim_stack.tcl`` builds the M1-M7 technology LEF, the routing tracks, the layer RC set-up and the extraction rules from the installed ASAP7 platform into ``build/platform`` at every build.
M8, M9 and their vias are removed, and the script fails if any of them is still named in its output.
Routing, the power grid and extraction use only these files, and the GDS layer check (see Own checks) proves that the final GDS holds nothing above M7.

Reference model
---------------

The reference model, ``model/tmc_model.py``, is this specification written out in plain Python integer arithmetic.
It takes the contents of the lookup and weight SRAMs, a cycle-by-cycle list of the input ports and, where a case changes them, the core's run bit and ``STATION_MASK`` for each cycle.
From these it finds the accepted starts, overruns, station start errors and stray words with the frame rules, and for every accepted event it computes the pairs, scores, stub owners and the 18-cycle output frame.
It follows the sections above step by step and shares no code with the RTL.
Reading an SRAM row that was never written is an error in the model, so a case that runs in the model reads only the rows that it loads.

``python3 model/tmc_model.py --self-test`` runs the model on hand-worked events and checks the window edges and the phi wrap, the order of the two nearest stubs at equal distance, the features with their rounding and saturation, the network with the bias slices, the tie rules, the drop of one-station tracks, the frame rules with their counters, the station mask (its refused writes, its reset, and the stubs, starts and strays of a masked station), and the stimulus word layout.
With ``--inject-fault`` it adds one wrong expectation and must fail.

Test cases
~~~~~~~~~~

``python3 model/gen_cases.py`` writes the cases into ``tests/cases/<case>/``.
It is deterministic for a given ``--seed`` (1 by default), and ``--hidden`` sets the HIDDEN of every case but hidden4 and hidden8, which must match the top's parameter.
``--check`` regenerates the cases in a scratch folder, compares them with the files in the repository and replays each case from its own files through the model, and fails on any difference.
The files are never edited by hand.

===========  ======  ====================================================================================================
case         HIDDEN  content
===========  ======  ====================================================================================================
workload     6       24 events every 150 cycles, each with 18 tracks, 8 stubs per station and 144 valid pairs
random       6       20 events 150 to 200 cycles apart with random fill, two empty events and missing station starts; duplicated tracks tie on shared stubs at equal score, with and without equal rank, some tracks are left with one station, stubs lie on the window edge and one step outside, and features and hidden units saturate
errors       6       overruns at frame cycles 5, 10, 12, 17 and 149, a start one cycle after an overrun, missing and misaligned station starts, lone station starts, stray words, a start with track slot 0 empty
large        6       fixed pair scores from -130,304 to 129,541 (6 x 64 x 90 = 34,560 among them), chosen so that the stub owners change if the score wraps at 16 or 17 bits
hidden4      4       the random events with weights for HIDDEN = 4, then three events of large scores
hidden8      8       the same at HIDDEN = 8, where the large scores reach 161,799 and -162,816 and the owners change if the score wraps at 18 bits
runctl       6       10 events 150 to 200 cycles apart, the first one full; run is cleared inside event 2 and across the starts of events 5 and 8, which are ignored
mask         6       three events (one full; one with a track for each pair of stations and stubs in those two only; one with a missing and a misaligned station start, and a stray word and a lone start on every station) replayed in ten segments, each under its own ``STATION_MASK``: 0, each station alone, 0x3, 0xC, 0x5, all four, and 0 again
===========  ======  ====================================================================================================

Every file starts with a comment line that names the generator and a second that names the case and its HIDDEN.
The other lines are hex words for ``$readmemh``, apart from comment lines in ``expect.hex`` that mark each event.

================  ==============================================================================================================
file              one line per word
================  ==============================================================================================================
``cfg.hex``       an AHB write, 48 bits ``{haddr[15:0], hwdata[31:0]}``: lookup words, then weight words as half 0 and half 1, then ``CTRL`` = 1; ended by ``ffffffffffff``
``stim.hex``      a core cycle, 184 bits: ``trk_valid`` [183], ``trk_sof`` [182], ``trk_data`` [181:136], then ``{stubN_valid, stubN_sof, stubN_data}`` in [135-34N:102-34N]; ended by 46 hex digits f
``expect.hex``    a cycle of an output frame, 49 bits ``{cand_valid, cand_data}``, 18 lines per accepted event starting with the ``cand_sof`` cycle; ended by ``1ffffffffffff``
``counters.hex``  ``EVENTS``, ``OVERRUNS``, ``SOF_ERRORS`` and ``STRAY`` after the whole stimulus, 16 bits each
``pairs.hex``     the number of valid pairs of each accepted event
``starts.hex``    the ``stim.hex`` line of frame cycle 0 of each accepted event
``run.hex``       runctl only: the ``stim.hex`` lines at which run in the core changes, starting set and first cleared
``mask.hex``      mask only: a segment, 96 bits ``{first stim.hex line, STATION_MASK, EVENTS, OVERRUNS, SOF_ERRORS, STRAY}``, 16 bits each, with the counters after the segment
================  ==============================================================================================================

The testbench loads ``cfg.hex`` over AHB, waits until ``CORE_STATUS`` shows run in the core, and drives line i of ``stim.hex`` at the ports in core cycle i, with every input low after the last line.
Line 0 of every case holds an accepted start.
Every change of run in ``run.hex`` is at least 40 cycles from any start, because a change made over AHB reaches the core a few cycles after the write.
Each segment of ``mask.hex`` starts with an accepted start at least 200 lines after the last start of the segment before, and the testbench writes its mask between the two, with run clear and no event in flight.
The generator checks that every mask drops a track and changes a frame, that no candidate keeps a masked station, that the starts and strays of masked stations are not counted while those of the others are, that a track survives on the two stations that 0x3 and 0xC leave, that all four masked give no pair, and that the last segment repeats the first.
Output frames are compared in event order, since the latency is not part of the files.
Only the rows that a case reads are loaded, at most 24 per weight SRAM and 16 per lookup SRAM.
Track words are chosen so that the words of empty slots and the zero words between events also index loaded rows.

Verification
------------

The testbench ``tb/tmc_tb.sv`` (top ``tmc_tb``) drives the ports of ``tmc_top`` and checks them against the reference model's files in ``tests/cases/`` and against the rules of this specification and of the interface specification.
It holds the design once, as ``dut``, with its default parameters, and sees only its ports.
Each run is chosen by ``+test=NAME``, and every run ends with ``BENCH PASS`` or ``BENCH FAIL``.
``tests/bench.f`` lists the files for both Verilator and the simulator, and ``tests/run_bench.sh [verilator|simulator]`` builds the bench and runs all twelve runs, taking the simulator's command from ``SIMULATOR_COMMAND`` (see ``tools/``).

Stimulus and checks
~~~~~~~~~~~~~~~~~~~

- ``core_clk`` has the period given by ``+period_ns`` (1.0 ns). ``hclk`` runs at 4.0 ns, with a start offset and a drift of up to 6 ps a cycle that differ from run to run, so the phase between the two clocks moves through every run.
- Inputs change at the falling edge of their clock, and outputs are sampled at the falling edge. Line i of ``stim.hex`` is therefore at the port in core cycle i of the case.
- ``core_rst_n`` is asserted and released between clock edges. ``hresetn`` is asserted at any time and released after a falling edge of ``hclk``, and every pulse lasts at least four hclk cycles.
- Every output frame is compared cycle by cycle with ``expect.hex``, in event order. Outside a frame ``cand_valid`` must be low and ``cand_data`` zero, ``cand_sof`` may not come inside a frame, and no frame may come that no accepted event explains.
- The latency of each event, from its frame cycle 0 to the last cycle of its output frame, must be 193 + ``HIDDEN`` cycles, as the schedule above gives.
- The four counters are read over AHB at the end of a case and compared with ``counters.hex``.
- Every run watches the AHB-Lite port: a zero-wait OKAY when no transfer is in its data phase, ERROR as two cycles (``ahb_hreadyout`` low, then high), ``ahb_hreadyout`` high, OKAY and zero read data during ``hresetn``, ``ahb_hrdata`` zero outside the last cycle of a read, and no unknown value on the outputs after reset. The wait states of every transfer that no reset touched are held to the AHB-Lite timing of the interface specification: none for ``CTRL``, ``STATUS`` and ``INFO``, one for a refusal at the address decode, and at most ten for a core access.
- A watchdog ends every run (120 us, 600 us for ``ahb``), and every AHB transfer must end within 400 hclk cycles.

Runs
~~~~

================  ========  =====================================================================================================
run               case      what it checks
================  ========  =====================================================================================================
``workload``      workload  24 full events back to back, every frame and the counters; it gives the activity for power
``random``        random    partly filled and empty events, ties on shared stubs, tracks left with one station; then, after a core reset, the directed case edges on its own SRAM contents
``errors``        errors    overruns, missing and misaligned station starts and stray words, in the frames and the four counters; then 16,400 cycles of stray words and misaligned station starts, after which ``STRAY`` and ``SOF_ERRORS`` read 0xFFFF and the other counters have not moved
``core_reset``    workload  a core reset in mid-traffic, during an output frame, a register read and a start; during the reset the hclk registers serve, ``STATUS`` shows it and core accesses get ERROR; a full replay from a start in cycle 4 after the reset gives every frame and the counters of the case, with no frame of a cut event; a one-cycle core reset while one event is in the stations and another is leaving, followed by two events; one-cycle core resets in frame cycles 6 to 9 of an event, while its first track slot is between the track bus and the pair stream, after which no frame may come; SRAM reads and writes cut by a core reset; an SRAM read at the third hclk edge after the pin rises is served, a register read at the second gets ERROR; the SRAM contents survive
``hclk_reset``    runctl    run cleared over AHB and by two ``hresetn`` pulses in mid-traffic, each cutting a register read and offering a write to ``CTRL`` during the reset; a write and a read of ``CTRL`` in the first cycle after the reset; the frames and counters of the run schedule; 32 pulses swept across a weight half write, each followed in the first cycle by a lookup write and a read of another word, so that no old acknowledge can answer them; ``hresetn`` in the data phase of a ``CTRL`` write with starts offered throughout, none of which may be accepted
``run_control``   runctl    SRAM accesses while running and while events are in flight get ERROR and write nothing; run cleared and a weight write at once while events are in flight (DR-06); the frames and counters of the run schedule; run cleared with a weight write at once around a start, swept over 14 offsets so that the start is accepted in some and ignored in others, with the old weights in every accepted event
``ahb``           none      INFO, ``CTRL`` and the read-only registers; every word of all 8 lookup and HIDDEN + 1 weight SRAMs written with random data and read back (DR-02); half writes keep the other half; unmapped addresses, unaligned addresses, other sizes and writes to read-only registers get ERROR and write nothing; IDLE, BUSY, SEQ, back-to-back and unselected transfers with wait states from another slave; registers and SRAM reads and writes with ``test_mode`` high, which bypasses the reset synchronizers
``bridge_reset``  none      a core reset of one core cycle placed 0 to 63 ns after the edge that takes a lookup write, a weight half write, a lookup read and a register read, which covers every phase of the handshake (DR-04); each transfer ends with OKAY or ERROR, an OKAY read returns the word, a write lands whole or not at all, and the next accesses are served; then 72 lookup writes, weight half writes and lookup reads cut by a 13 ns core reset at 0.5 ns steps, each followed by an SRAM read at the third hclk edge after the pin rises, which must end with OKAY and its word
``large``         large     pair scores beyond 16 and 17 bits, positive and negative (DR-01)
``ties``          ties      64 events of twin tracks, equal but for the rank word, so that every stub is won on an equal score; every stored-score bit of every winner entry decides some output frame
``station_mask``  mask      ``INFO`` version 2; ``STATION_MASK`` reads 0 after reset and after the configuration load, keeps bits 3:0 of a write, refuses other sizes and alignments, and is left alone by lookup and weight writes with the same address bits 5:2; 40 lone writes and 80 lone reads, and 40 lone writes refused while run is set, held to the wait states of the interface specification; each segment under its own mask, with a write refused in its first event while running and in its last event with run clear, the mask read back after each, and the frames and the four counters after every segment; ``hresetn`` leaves the mask, a core reset clears it and refuses every access to it while it lasts, and the first segment replayed after that reset, with no mask written, gives its own frames and counters
``mask_review``   mask      ``STATION_MASK`` written right behind ``CTRL`` writes that set and clear run; run cleared and the mask written at once around a start, swept over 14 offsets, with the old mask and reads of it in every event that slips in; one-cycle core resets swept over a mask write with run set and clear, and a mask write at the third hclk edge after a core reset; ``hresetn`` swept over a mask write with run set and clear, each followed in the first cycle by a read of the mask; a mask write in the first cycle after ``hresetn`` cut a weight half write; then a word with valid and start on every station in every cycle with run clear, across eight mask writes, after each of which ``STRAY`` and ``SOF_ERRORS`` must have moved alike (design review R3-1)
================  ========  =====================================================================================================

``workload`` prints ``FIGURE event_interval_cycles`` (the largest interval between consecutive ``cand_sof``) and ``FIGURE pairs_per_event`` (the smallest count of valid pairs over the checked events, from ``pairs.hex``).
It also prints ``traffic_start_ns`` and ``traffic_end_ns``, from the first stimulus line to the end of the last frame, because the SRAM load over AHB before them is not representative activity for power.
Every run that checks frames prints ``FIGURE latency_cycles``, its worst latency.

The output frame shows only the surviving tracks and their station masks, so a wrong window edge, a wrong choice of the two nearest stubs or a wrong low bit of a score is seldom visible in random events.
The case edges, written by ``tests/gen_edges.py`` with the reference model as its oracle, makes each of them decide a station bit or a survival:

- In each window test a track has one partner stub well inside the window of one station and a single stub in another station at, or one step past, the edge of the phi or the eta window, with both signs, in every station and every stub slot. The track survives only when the edge stub is inside.
- In each two-nearest test a track T has stubs at distances 1, 4 and 5 in one station, with the stub at 5 in a lower slot than the one at 4. A second track U sees only the stub at 5 and loses it to T's higher score if T keeps it, so U survives only when the two nearest are chosen correctly. Every station and stub slots 0 to 6 take the watched place.
- In each of 16 contests two tracks in neighbouring eta bins share one stub and each has one stub of its own. Every weight is zero, so a pair scores exactly the output bias of its row, and the biases of the two rows are 2^k - 1 and 2^k (-1 and 0 for k = 15). An error in bit k of the output bias or of the score compare gives the stub to the other track, which then survives in place of the first.
- Window events are replayed at the same event parity with stub slots 0 to 3 emptied, and with the even track slots emptied, so that a valid bit left over from two events before would bring back an old word.

The generator checks in the model that every test gives its intended survivor and mask before it writes the files, and it writes edges4 and edges8 for other HIDDEN values with ``--hidden``.

The winner keeps a 19-bit score for each of its 64 entries (two parities of 32 stubs), and a stored score decides an output only against an equal or close challenger, which random events seldom bring.
The case ties, written by ``model/gen_cases.py``, draws 300 full events of nine tracks and their twins, which differ only in the rank word and therefore score equally on every stub.
For each event the generator replays the winner of every stub in the model with one bit of its stored score stuck at 0 or at 1, and keeps the faults that change the event's survivors or masks.
It then picks events from the pool, for each parity in turn, until every one of the 64 x 19 x 2 = 2,432 faults changes some frame (32 events for each parity), and it fails when the cover is short.
A stuck bit shows only on a stored score in which that bit has the other value, so a station whose random rows seldom score near zero can leave its upper bits unseen.
When the 300 events leave a fault unseen, the generator loads weight rows 0x03 and 0x04 of every station, on which a pair scores 0 to 47 or -64 to -17 as f0 rises, and draws further tie events on them until every fault shows, up to 100 more.
Near zero the upper bits of a score are all clear or all set.
At HIDDEN 6 the 300 events show every fault, so the case in ``tests/cases/`` does not use these rows.
A copy of the generator cut to 40 events reported ``ties: 2360 of 2432 stored-score faults change an output frame`` and exited 1.

``tests/run_hidden.sh`` covers DR-03 outside the sign-off bench.
It builds the bench with ``-DTMC_HIDDEN=4`` and ``-DTMC_HIDDEN=8``, which set the top's parameter, runs the random test on the cases hidden4 and hidden8 (followed by edges4 and edges8), and fails unless both end with ``BENCH PASS``.
The bench also fails when ``INFO`` shows another HIDDEN than the case was built for.

Results
~~~~~~~

All eleven runs pass in Verilator and in the simulator, and both HIDDEN runs pass.
The figures are 150 cycles between events, 144 pairs per event and a latency of 199 cycles.
The times below are from ``tests/run_bench.sh verilator`` at the commit that added the core reset sweep.

================  ==============  =================
run               simulated time  Verilator CPU (s)
================  ==============  =================
``workload``      18 us           0.36
``random``        45 us           1.00
``errors``        32 us           0.63
``core_reset``    31 us           0.66
``hclk_reset``    33 us           0.69
``run_control``   33 us           0.67
``ahb``           267 us          5.72
``bridge_reset``  35 us           0.73
``large``         10 us           0.24
``ties``          24 us           0.55
total                             11.2
================  ==============  =================

The ``station_mask`` run, added in release 1.2, takes 35 us of simulated time and 0.74 s of Verilator CPU, and all eleven runs took 9.3 s together.
The review of the station mask (design review, R3-1 to R3-5) added ``mask_review``, whose last part is the landing test of R3-1 (sign-off takes at most twelve runs, so the two parts are one run).
Both pass in Verilator and in the simulator.
The landing test failed on the first RTL of release 1.2, which counted the word in the cycle in which a mask write lands with two values of the mask (R3-1), and passes since the start is gated at the port register with the valid.

Sign-off's run of the same bench (run ``signoff_scan_order``) passed all ten runs.
Line coverage of the RTL over the ten runs is 99.6% (704 of 707 lines) and branch coverage 98.8% (243 of 246).
The bench catches 28 of 30 drawn mutants and 20 of 20 in control logic.
On the RTL of release 1.2, sign-off's function checks (``--only lock,design,bench,coverage,mutants``) passed all eleven runs, with line coverage 99.6% (711 of 714 lines) and branch coverage 98.8% (247 of 250), the same three bridge lines and branches left as before.
The bench still catches 28 of 30 drawn mutants and 20 of 20 in control logic, and the two survivors are of the two kinds below, at the same places.
The one-cycle resets in frame cycles 6 to 9 of ``core_reset`` catch the pair stream's strobe delay without its reset.
Its bits then outlive the three edges of the core reset and start a run of empty slots headed by a first slot, and the winner turns that run into a frame that no accepted event explains.

The two survivors change no port, and ``make survivor-proofs`` proves it with the model checker (``tests/formal/``), each proof beside a broken copy that must fail:

- A valid-bit clear aimed at the other bank (station 3, bank 0, slot 6). The stub bank proof holds the track ingest, the event controller, a station and two stub ingest units, one of them mutated, with every other input free and ``scan_en`` low. From the first core reset on, both copies give the station the same valid bits at every edge that loads its window stage, which is the only place where the valid bits are read. A copy that never clears that bit fails it.
- A winner-state clear of both parities at once (entry 11). At every resolution no entry of the other parity is owned and no write to it is in progress, so the extra clear acts on a flag that is already clear. The winner proof assumes that an event reaches it as one run of slots with its first slot marked and one parity, at least six idle cycles before a run and no slot in the cycle after a reset. The score stream proof shows these rules at the output row from the event controller, track ingest, pair stream, array and output row as written. A copy that never clears entry 11 fails the first, and the strobe delay without its reset fails the second.

The stub proof reaches the ports by the reading that the window stage is the only reader of the valid bits, and the winner proof by the mutated term being the only difference; neither is a miter of the whole block, and both hold ``scan_en`` low.
The proofs take up to 33 minutes each on a loaded machine, so they run outside CI; the last ``make survivor-proofs`` (35 minutes, with the present time limit of an hour a task) gave the expected answer in all eight model checking tasks, five proofs and three broken copies, and in both equivalence pairs.
Sign-off's own prover does not decide them within its minute, so its report still lists the two as survivors.

Another draw of mutants (``--seed 11``), taken as a probe, catches 28 of 30 and 18 of 20 and leaves four survivors:

- The same kind of valid-bit clear as above, at station 0 (bank 1, slot 6, cleared at every start). The stub bank proof covers it.
- The input of the reset bypass's inverter in the hclk copy of the core reset stuck at 0. The bypass then passes the synchronized copy also in test mode, which differs from the pin only while the pin is low, and then the asynchronous clear holds it low as well. The equivalence checker proves the mutated reset synchronizer equal to the one as written in both directions, from any power-up state, and finds the copy with the input stuck at 1 different.
- The core half's load of the error response for a request found raised when it leaves reset (DR-04) stuck off. The core half then still acknowledges, but with the previous access's response (OKAY and old data). The unit testbench of the bridge catches it.
- The bridge's request-taken signal inverted. It drives both the request capture gate and the clear of the ``dropped`` flag, so ``dropped`` never sets and the R2-1 suppression is gone. The unit testbench catches it with load bus units slower than this design's; with the design's latencies of 2 and 3 cycles the hazard is never reached. The capture enable alone changes nothing that the testbench sees, and no proof of it finished: the equivalence checker cannot take the protocol as an assumption and finds a difference with free inputs, and the model checker found none within 80 core cycles from reset but did not decide the unbounded proof within an hour (``make bridge-mutant-proof`` fails).

The branches left are the unused default state of the bridge and two bridge branches for an access that finishes after an hclk reset dropped its request, which the four-cycle minimum pulse does not leave time for.

Copies of the RTL broken on purpose made the bench fail.
It caught a reversed rank tie rule (``random``), a score compared on 16 bits (``large``), an SRAM refusal that ignores events in flight (``run_control``), a core half that takes a raised request as new after its reset (``bridge_reset``), a one-cycle ERROR (``ahb``), a held ``ahb_hrdata`` (``ahb``), a stale ``CTRL`` read behind its write (``ahb``), an hclk reset released through its synchronizer (``hclk_reset``), ``RUN`` sent to the core without its two-cycle delay (``hclk_reset``), an overrun that leaves the track window open, a lost stray count (``errors``) and a strobe delay of the pair stream that keeps its bits through a core reset (``core_reset``).
A score compared on 18 bits passes every sign-off run and fails ``tests/run_hidden.sh`` at HIDDEN = 8.

The hclk side's copy of the core reset meets a pending core access two or three hclk edges after the pin falls, so the core half can find a request still raised when it leaves reset.
A copy of the bridge without its error acknowledge (``tests/cases/bridge_dr04``) hangs the bus in ``bridge_reset`` and lands a cut mask write in ``mask_review``.
Two faults could not be reached from the ports of the block.
Without the load of the error response (``tests/cases/bridge_error_flag``) the acknowledge carries the last response, but the hclk side never takes it, because its copy has met the access before the acknowledge comes back.
A legal ``hresetn`` pulse of four cycles outlasts the longest core access, so the old acknowledge that the core half suppresses after an hclk reset never meets a new request in these runs.

A unit testbench of the bridge, ``tb/unit/tmc_cfg_bridge_tb.sv`` (``make bridge-unit``, in Verilator and in the simulator), reaches both.
It drives the core half's reset, the request and the internal hclk reset independently, with 2,800 transfers in each of four seeded runs.
Core resets of 1 to 60 core edges are placed from 24 ns before to 48 ns after each load, and hclk resets of two or more edges one to twelve cycles after the request rises.
Its load bus units answer after 2 to 8 cycles, as the load bus allows, because only units slower than this design's keep a dropped access running until the next request rises.
It checks every answer against the interface specification: a request found raised when the core half leaves reset is answered ERROR and never reaches the load bus (DR-04), and no answer of a dropped access is taken for a newer request (R2-1).
Each run fails unless it has seen at least 40 requests of the first kind and 20 dropped accesses that end under a newer request.
``make bridge-unit-broken`` applies four deliberate faults to copies of the bridge (the error answer removed, the suppression removed, and the two bridge survivors of the seed-11 draw), and the testbench fails on every run of each.
With an internal hclk reset of one edge, an acknowledge still in the core-to-hclk synchronizer answered the next request in 5 of 40 seeds, so R2-1 rests on the minimum ``hresetn`` pulse as well (see the design review).

``tests/reset_edges`` (``make reset-edges``, both simulators, both parts) drops ``core_rst_n`` 48 times between the edges of both clocks, with pulses of 1 to 45 ns, an event in flight, lookup and weight accesses in their address and data phases and SRAM writes under way.
It fails when ``core_in_reset``, the slave's and the bridge's hclk signals or any macro's ``ce_in`` and ``we_in`` change off their own clock's rising edge, when a next-state signal of the slave moves at the pin's fall, when the hclk copy is set at another edge than the second after the fall or released at another than the second after the rise (or the edge after it was set), and when a transfer hangs.
The simulator also runs it with the address decode, the bridge's load or its request seeing the copy one hclk edge late.
``make reset-edges-bad`` runs it on the RTL of release 3.0, which must fail with five expected findings (418 in all on ``tmc_top``), and on a copy whose hclk copy lost the first stage of its synchronizer (the survivor of sign-off's mutants in the new logic, 48 findings).
``tests/reset_waits`` (``make reset-waits``) sweeps a cut access of every kind, core resets of 1 to 40 core cycles at every offset, three clock phases and every kind of next access 0 to 2 hclk cycles after ``CORE_RESET`` reads 0, 610,560 cases, and fails when an access hangs, a next access ends with ERROR or returns wrong data, a cut write lands in part, or a next access waits more than four cycles over the interface table.

``make mask-mutants`` runs ``station_mask`` in the simulator on fourteen copies of the RTL, each with one part of the station mask broken, and fails unless every run fails with its expected findings (``tests/cases/mask_*``).
The faults are the valid gate removed, the start gate removed, the missing starts of masked stations counted, a write that lands while run is set or while an event is in flight, the write decoded at 0x0020, a read with its bits rotated, a mask that a core reset does not clear, a refused write answered OKAY, ``INFO`` left at version 1, the slave without the register's decode, the mask bits given to the stub ports in reverse order, a lookup or weight write that also writes the mask, and a read that also writes it.
All fourteen fail, in 13 s.
One change cannot be seen at the ports: the core half's mask write without its address compare.
The slave refuses every write to the other core registers at its decode, so the only register write that reaches the core half is one to ``STATION_MASK``, and the station_mask run passes on that copy.

The bench holds ``scan_en`` low, so scan shift is left to the scan shift simulation.

Own checks
----------

Sign-off does not measure every target, so short scripts of the project cover the rest.
Each of them has been seen to fail on a bad input that the repository keeps or makes.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``tests/xcheck/tmc_xcheck_tb.sv`` (top ``tmc_xcheck_tb``) runs ``tmc_top`` in the four-state simulator, so every register and SRAM word starts unknown.
It shows that no control output is unknown after reset, and that the unknown values that the network carries in empty slots (section Network) never reach the winner's state, the candidate port or a counter.
Since release 2.1 the stage registers of the array and of the output row load in every cycle in which a valid pair moves into some stage, so the stages of an empty slot take unknown features, weights and scores, and only the valid qualification keeps them out of the winner.

The bench holds functional mode throughout and runs four phases.

- Power-on, with both resets low from time 0 for six hclk cycles and every input idle (no stream words, and an AHB-Lite master that offers only IDLE with ``ahb_hready`` high).
- A core reset of five core cycles alone, followed by 300 core cycles, which is more than the latency of an event.
- An ``hresetn`` pulse of four hclk cycles alone, followed by 300 core cycles.
- Traffic, with the six events of the table below.

The traffic phase starts with a backdoor fill of every lookup and weight SRAM with known words, written straight into the arrays of the macro models while run is clear.
A valid pair then has a known score, and the only sources of unknown values left are empty slots and SRAM read data after a disabled cycle.
The bench reads five of the words back over AHB-Lite and checks that ``INFO`` gives as many hidden columns as were filled.
It then sets ``RUN`` with a ``CTRL`` write and reads ``CORE_STATUS`` until the core has it.
The stream ports are driven as the interface specification gives them, each word after the falling edge before the core edge that samples it.

=====  =======================================================================  ==============================================================================================
event  start                                                                    words
=====  =======================================================================  ==============================================================================================
1      as soon as run is set in the core                                        6 tracks, 3 of them with no stub in any window, and 3, 4, 2 and 1 stubs on the stations
2      150 cycles after event 1                                                 a start with track slot 0 empty and 9 tracks, and a station 2 that sends its start but no stub
3      150 cycles after event 2                                                 18 tracks and 8 stubs on every station
4      600 idle cycles after the last word of event 3                           5 tracks, 1 of them with no stub in any window, and no start on station 3
5      300 idle cycles and the counter reads after event 4                      10 tracks and 8 stubs on every station, cut by a core reset of five cycles in frame cycle 100
6      cycle 4 after the release of that reset, the first that accepts a start  6 tracks and 3 stubs on every station
=====  =======================================================================  ==============================================================================================

Tracks with stubs stand 200 apart in phi and the phi windows reach 150 to each side, so some stubs fall in the windows of two tracks and the winner has to choose.
The counters are read over AHB-Lite after event 4, where ``EVENTS`` must read 4, ``SOF_ERRORS`` 1 and the others 0, and at the end, where ``EVENTS`` must read 1 and the others 0.
Events 1 to 4 and 6 must give one output frame each, and the frames must carry at least one candidate.

Outputs are sampled at the falling edge of their clock and must be known in every cycle from the opening of their window to the end of the run.
They must also be idle where the table says.

=============================  ==========  ===============================================  ====================================================================
outputs                        idle value  window opens at                                  idle
=============================  ==========  ===============================================  ====================================================================
``cand_valid``, ``cand_sof``   0           the second core edge after ``core_rst_n`` falls  before the traffic phase, and in a core reset from its second edge
``cand_data``                  0           the second core edge after ``core_rst_n`` falls  as ``cand_valid``, and in every cycle in which ``cand_valid`` is low
``ahb_hreadyout``              1           the third hclk edge after ``hresetn`` falls      outside the data phase of a transfer
``ahb_hresp``, ``ahb_hrdata``  0           the third hclk edge after ``hresetn`` falls      outside the data phase of a transfer
=============================  ==========  ===============================================  ====================================================================

From the power-on release to the end, the bench also probes the registers behind the candidate port at every falling core edge.
The score, rank and owner stored for a stub have no reset, because the owned flags clear the state, so they are unknown until the first write of their entry.
The update registers load only with a valid pair and the result registers only with a result, so they too are unknown until their first load.

========================================================================================================  ============  ====================================
registers                                                                                                 runs          must be known
========================================================================================================  ============  ====================================
``u_winner`` owned flags of both parities, ``update_live_q``, event end, resolution and ``result_valid``  RTL, netlist  in every cycle
``u_winner`` score, rank and owner of each stub entry of both parities                                    RTL, netlist  from the first write of the entry
``u_winner`` update registers and ``current_owned_q``                                                     RTL, netlist  from the first valid pair
``u_winner`` ``current_score_q`` and ``current_rank_q``                                                   RTL, netlist  while an owned entry is under update
``u_winner`` ``result_bank``, ``result_survive`` and ``result_mask``                                      RTL, netlist  from the first result
``u_event_ctrl`` counters                                                                                 RTL, netlist  in every cycle
``u_event_ctrl`` start age, parity, events in flight and counter steps                                    RTL           in every cycle
``u_cand_out`` frame issue, track read requests and frame pipeline                                        RTL           in every cycle
``u_cand_out`` ``bank_q``, ``mask_q`` and ``track_q``                                                     RTL           from their first load
========================================================================================================  ============  ====================================

The same bench runs on the RTL, with the models of the SRAMs and of the instantiated cells (``make xcheck-rtl``), and on a netlist with the kit's cell models and no delays (``make xcheck-netlist``).
The RTL run names the registers through the hierarchy.
For the netlist run the script writes the inside view from the netlist itself, which keeps the register names of the RTL.
It fills the SRAM macros by their instance names and probes every flop whose instance name starts with ``u_winner.`` or ``u_event_ctrl.count``, under the rules of the table.
It fails when the netlist lacks one of the SRAM macros or the flops that the rules depend on.
Note that the RTL simulation takes an unknown ``if`` condition as false, so a register without reset whose unknown value only reaches such a condition can pass there.
The netlist run, in which unknown values pass through every gate, is the stronger of the two.

Two copies of the RTL must fail the check, each with every finding that its ``expected.txt`` lists.

=================================  ============================================================  =================  =========================================================================================================================
case                               fault                                                         target             expected findings
=================================  ============================================================  =================  =========================================================================================================================
``tests/cases/xcheck_unreset``     the candidate stage loses the reset of its frame-issue state  ``xcheck-broken``  ``cand_valid`` and ``cand_data`` unknown from 30 ns on
``tests/cases/xcheck_empty_slot``  the winner takes every slot, without the valid qualification  ``xcheck-leak``    ``update_score_q``, ``current_score_q`` and stored scores of the winner unknown from the first event of the traffic phase
=================================  ============================================================  =================  =========================================================================================================================

In the second case the ports stay known in the RTL run, so only the probes of the winner find the fault.

SLVT share
~~~~~~~~~~

``flow/check_slvt.tcl`` reads a DEF, or a netlist, with the cell and macro LEFs.
It counts the standard-cell instances without fill and decap (LEF class ``CORE SPACER``), taps (``CORE WELLTAP``) and macros, as the instance count of the sizing does.
A cell is SLVT when its name ends in ``_SL``, and at most 25% of the counted cells may be SLVT.
The bad input is the placed DEF with LVT cells swapped for their SLVT twins until SLVT holds 26% (``tests/cases/slvt_bad``).

GDS layers
~~~~~~~~~~

``flow/check_gds_layers.py`` lists every shape on a layer above M7 in every cell of the GDS, macro cells included.
The layers are taken from the platform's KLayout layer map at run time: M8 (80) and M9 (90), and the vias V7 (75), V8 (85) and V9 (95), in every datatype (drawing, pin, label, net and blockage).
The kit has no GDS of the fakeram macros, so their cells are empty in the merged GDS, and the check names every empty cell.
It is tested on two small layouts that ``tests/cases/gds_layers/make_gds.py`` draws, one clean and one with an M8 strap and label in a macro cell and a V7 cut in the top cell.

Spare census
~~~~~~~~~~~~

``flow/check_spares.py`` reads the final DEF, the DEF after detailed placement, the zones and the spare settings (section Spare cells).
Every planned spare must be there, of its planned cell, fixed at the place where placement legalized it, with every gate input and flop ``D`` on its group's tie net, gate outputs open, the flops' ``SE`` and ``CLK`` reached from ``scan_en`` and their clock port through buffers alone, and ``SI`` and ``QN`` in a chain.
It then measures, for every other standard cell, the distance to the nearest spare of each type against the bound.
The bad input is the final DEF with one spare removed, one resized, one moved by 2.16 um, one gate output wired into a logic net and one gate input taken off its tie net (``tests/cases/spares_bad``).

Checks run
~~~~~~~~~~

``make signoff`` runs every own check on the final layout of each part after sign-off. In run ``release_3_2``, on ``tmc_top``:

==========================  ===================================================  ===============================================================
check                       input                                                result
==========================  ===================================================  ===============================================================
four-state reset            RTL and final netlist                                pass, 3,035 core and 756 hclk samples, 5 frames, 3,122,947 register samples on the final netlist, none unknown
four-state reset            RTL without the frame-issue reset                    fail, ``cand_valid`` unknown from 30 ns on
four-state reset            RTL whose winner takes empty slots                   fail, the winner's scores unknown from the first event
SLVT share                  final DEF                                            pass, 1,895 of 43,230 cells (4.38%)
SLVT share                  placed DEF swapped to 26%                            fail
GDS layers                  final GDS                                            pass, no shape above M7 in 178 cells
GDS layers                  drawn layout with M8 and V7                          fail, three shapes listed
floorplan                   floorplan and placed DEF                             pass, outline as frozen, 51.96% utilization at the floorplan
floorplan                   damaged placed DEF and settings                      fail, every expected finding
scan shift                  final netlist, ``scan_chains_tree.tsv``              pass, 16 chains, 0 mismatches
scan shift                  final netlist with one chain broken                  fail
equivalence                 final netlist against the RTL, gate copies merged    equal from the resets, ``scan_en`` at 0, 81 copies merged
equivalence                 final netlist with one copy's enable moved           fail, the copy is refused
abstract                    hand-off LEF                                         pass, 362 signal and 352 supply pins
abstract                    damaged LEF                                          fail, every expected finding
integration trial           hand-off views at SS, TT and FF                      pass, every port group within 3 ps of flat timing
integration trial           slow model without one setup arc                     fail
spare census                final and placed DEF                                 pass, 856 spares, every cell within 29.0 um of each type
spare census                final DEF with five spares damaged                   fail, every expected finding
supply feed                 final DEF against the feed of the configuration      pass
supply feed                 the other part's feed                                fail
reach of the core reset     synthesized netlist                                  pass, 802 core flops cleared as a whole, 17 SRAM enable flops, the bridge's acknowledge, ``ahb_hrdata[0]``
reach of the core reset     netlist of the RTL of release 3.0                    fail, 34 macro pins, 1 clock gate enable, 54 hclk flops
==========================  ===================================================  ===============================================================

On the derivative every bad input fails too, and the checks pass with these figures:

==========================  =====================================================================================
check                       result on ``tmc_top_h8``
==========================  =====================================================================================
four-state reset            3,119,524 register samples on the final netlist, none unknown
SLVT share                  1,764 of 47,997 cells (3.68%)
GDS layers                  no shape above M7 in 179 cells
floorplan                   outline as frozen, 51.97% utilization at the floorplan
scan shift                  16 chains, 0 mismatches
equivalence                 158 copies merged
abstract                    362 signal and 370 supply pins
integration trial           every port group within 3 ps of flat timing, with the shift-mode models in shift mode
spare census                919 spares, every cell within 28.89 um of each type
supply feed                 184 VDD and 186 VSS pins, as the configuration lists them
reach of the core reset     816 core flops cleared as a whole, 19 SRAM enable flops
==========================  =====================================================================================

The figures of both parts are those of run ``release_3_2``.

In release 1.0 (run ``release_1_0``) the equivalence row proved the netlist of global placement, the default of the CI flow, although this table named the final netlist. ``make signoff`` has since proved the final netlist.
