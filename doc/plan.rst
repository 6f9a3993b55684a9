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
- A start that comes while run is clear in the core, or while a configuration access is in progress in the core, is ignored and not counted.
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
A core reset clears the output registers at the next clock edge, and a frame that it cuts is not resumed and gives no ``frame_done``.

Run control
~~~~~~~~~~~

The run bit is written in the hclk domain and synchronized into the core.
The core's copy gates event starts, and it decides whether a lookup or weight access may proceed.
An access to a lookup or weight SRAM is refused with ERROR, and writes nothing, while run is set in the core or while any event is in flight.
An event is in flight from its frame cycle 0 until the last cycle of its output frame.
A change of run therefore takes effect at an event boundary: events already accepted complete, and a later start is ignored.

Units and internal interfaces
-----------------------------

====================  =====  =====================================================================================
module                count  job
====================  =====  =====================================================================================
``tmc_top``           1      ports, unit instances, the OR of the configuration read buses
``tmc_track_ingest``  1      port registers and track window, track SRAM pair (ping-pong by event parity), valid bits, bypass of slots 0 and 1, the read sequence that puts one slot on the track bus every 8 cycles, read port for the candidate stage
``tmc_stub_ingest``   4      port registers and window of one station stream, ping-pong flop banks of 8 x 32 bits with valid bits
``tmc_event_ctrl``    1      start acceptance and overrun, bank parity, counters, events in flight
``tmc_station``       4      lookup SRAMs A and B, window test of 8 stubs against one track, two nearest, features f0 to f2 of each kept pair
``tmc_pair_stream``   1      adds features f3 to f5 and serializes the 8 pairs of each track slot to one pair per cycle, with weight index and tag
``tmc_mlp_array``     1      6 x HIDDEN systolic grid of ``tmc_mac_pe``, one weight SRAM per column, skew registers, ReLU and requantization
``tmc_output_layer``  1      HIDDEN-input output row of ``tmc_mac_pe`` with its own weight SRAM, 19-bit score
``tmc_winner``        1      per-stub best score and owner, per-track station mask, drop of tracks with fewer than two stations, banked by event parity
``tmc_cand_out``      1      candidate words from the track SRAM and the winner result, 18-cycle output frame, output port registers
``tmc_ahb_slave``     1      AHB-Lite slave and the hclk registers
``tmc_cfg_bridge``    1      hclk to core request and acknowledge handshake, core registers, read-modify-write over the load bus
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
- The four 16-bit counters, from the event controller to the bridge's register read mux.
- Clock gates take ``scan_en`` as their test enable.
- Every SRAM wrapper holds ``ce_in`` and ``we_in`` low while its domain is in reset.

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

Reference model
---------------

The reference model, ``model/tmc_model.py``, is this specification written out in plain Python integer arithmetic.
It takes the contents of the lookup and weight SRAMs and a cycle-by-cycle list of the input ports.
From these it finds the accepted starts, overruns, station start errors and stray words with the frame rules, and for every accepted event it computes the pairs, scores, stub owners and the 18-cycle output frame.
It follows the sections above step by step and shares no code with the RTL.
Reading an SRAM row that was never written is an error in the model, so a case that runs in the model reads only the rows that it loads.

``python3 model/tmc_model.py --self-test`` runs the model on hand-worked events and checks the window edges and the phi wrap, the order of the two nearest stubs at equal distance, the features with their rounding and saturation, the network with the bias slices, the tie rules, the drop of one-station tracks, the frame rules with their counters, and the stimulus word layout.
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
================  ==============================================================================================================

The testbench loads ``cfg.hex`` over AHB, waits until ``CORE_STATUS`` shows run in the core, and drives line i of ``stim.hex`` at the ports in core cycle i, with every input low after the last line.
Line 0 of every case holds an accepted start.
Every change of run in ``run.hex`` is at least 40 cycles from any start, because a change made over AHB reaches the core a few cycles after the write.
Output frames are compared in event order, since the latency is not part of the files.
Only the rows that a case reads are loaded, at most 24 per weight SRAM and 16 per lookup SRAM.
Track words are chosen so that the words of empty slots and the zero words between events also index loaded rows.

Verification
------------

The testbench ``tb/tmc_tb.sv`` (top ``tmc_tb``) drives the ports of ``tmc_top`` and checks them against the reference model's files in ``tests/cases/`` and against the rules of this specification and of the interface specification.
It holds the design once, as ``dut``, with its default parameters, and sees only its ports.
Each run is chosen by ``+test=NAME``, and every run ends with ``BENCH PASS`` or ``BENCH FAIL``.
``tests/bench.f`` lists the files for both Verilator and the simulator, and ``tests/run_bench.sh [verilator|simulator]`` builds the bench and runs all nine runs, taking the simulator's command from ``SIMULATOR_COMMAND`` (see ``tools/``).

Stimulus and checks
~~~~~~~~~~~~~~~~~~~

- ``core_clk`` has the period given by ``+period_ns`` (1.0 ns). ``hclk`` runs at 4.0 ns, with a start offset and a drift of up to 6 ps a cycle that differ from run to run, so the phase between the two clocks moves through every run.
- Inputs change at the falling edge of their clock, and outputs are sampled at the falling edge. Line i of ``stim.hex`` is therefore at the port in core cycle i of the case.
- ``core_rst_n`` is asserted and released between clock edges. ``hresetn`` is asserted at any time and released after a falling edge of ``hclk``, and every pulse lasts at least four hclk cycles.
- Every output frame is compared cycle by cycle with ``expect.hex``, in event order. Outside a frame ``cand_valid`` must be low and ``cand_data`` zero, ``cand_sof`` may not come inside a frame, and no frame may come that no accepted event explains.
- The latency of each event, from its frame cycle 0 to the last cycle of its output frame, must be the same for every event of a run.
- The four counters are read over AHB at the end of a case and compared with ``counters.hex``.
- Every run watches the AHB-Lite port: a zero-wait OKAY when no transfer is in its data phase, ERROR as two cycles (``ahb_hreadyout`` low, then high), ``ahb_hreadyout`` high, OKAY and zero read data during ``hresetn``, ``ahb_hrdata`` zero outside the last cycle of a read, and no unknown value on the outputs after reset. The wait states of every transfer that no reset touched are held to the AHB-Lite timing of the interface specification: none for ``CTRL``, ``STATUS`` and ``INFO``, one for a refusal at the address decode, and at most ten for a core access.
- A watchdog ends every run (120 us, 600 us for ``ahb``), and every AHB transfer must end within 400 hclk cycles.

Runs
~~~~

================  ========  =====================================================================================================
run               case      what it checks
================  ========  =====================================================================================================
``workload``      workload  24 full events back to back, every frame and the counters; it gives the activity for power
``random``        random    partly filled and empty events, ties on shared stubs, tracks left with one station
``errors``        errors    overruns, missing and misaligned station starts and stray words, in the frames and the four counters; then 16,400 cycles of stray words and misaligned station starts, after which ``STRAY`` and ``SOF_ERRORS`` read 0xFFFF and the other counters have not moved
``core_reset``    workload  a core reset in mid-traffic, during an output frame, a register read and a start; during the reset the hclk registers serve, ``STATUS`` shows it and core accesses get ERROR; a full replay from a start in cycle 4 after the reset gives every frame and the counters of the case, with no frame of a cut event; SRAM reads and writes cut by a core reset; an SRAM read at the third hclk edge after the pin rises is served, a register read at the second gets ERROR; the SRAM contents survive
``hclk_reset``    runctl    run cleared over AHB and by two ``hresetn`` pulses in mid-traffic, each cutting a register read and offering a write to ``CTRL`` during the reset; a write and a read of ``CTRL`` in the first cycle after the reset; the frames and counters of the run schedule; 32 pulses swept across a weight half write, each followed in the first cycle by a lookup write and a read of another word, so that no old acknowledge can answer them; ``hresetn`` in the data phase of a ``CTRL`` write with starts offered throughout, none of which may be accepted
``run_control``   runctl    SRAM accesses while running and while events are in flight get ERROR and write nothing; run cleared and a weight write at once while events are in flight (DR-06); the frames and counters of the run schedule; run cleared with a weight write at once around a start, swept over 14 offsets so that the start is accepted in some and ignored in others, with the old weights in every accepted event
``ahb``           none      INFO, ``CTRL`` and the read-only registers; every word of all 8 lookup and HIDDEN + 1 weight SRAMs written with random data and read back (DR-02); half writes keep the other half; unmapped addresses, unaligned addresses, other sizes and writes to read-only registers get ERROR and write nothing; IDLE, BUSY, SEQ, back-to-back and unselected transfers with wait states from another slave; registers and SRAM reads and writes with ``test_mode`` high, which bypasses the reset synchronizers
``bridge_reset``  none      a core reset of one core cycle placed 0 to 63 ns after the edge that takes a lookup write, a weight half write, a lookup read and a register read, which covers every phase of the handshake (DR-04); each transfer ends with OKAY or ERROR, an OKAY read returns the word, a write lands whole or not at all, and the next accesses are served
``large``         large     pair scores beyond 16 and 17 bits, positive and negative (DR-01)
================  ========  =====================================================================================================

``workload`` prints ``FIGURE event_interval_cycles`` (the largest interval between consecutive ``cand_sof``) and ``FIGURE pairs_per_event`` (the smallest count of valid pairs over the checked events, from ``pairs.hex``).
It also prints ``traffic_start_ns`` and ``traffic_end_ns``, from the first stimulus line to the end of the last frame, because the SRAM load over AHB before them is not representative activity for power.
Every run that checks frames prints ``FIGURE latency_cycles``, its worst latency.

``tests/run_hidden.sh`` covers DR-03 outside the sign-off bench.
It builds the bench with ``-DTMC_HIDDEN=4`` and ``-DTMC_HIDDEN=8``, which set the top's parameter, runs the random test on the cases hidden4 and hidden8, and fails unless both end with ``BENCH PASS``.
The bench also fails when ``INFO`` shows another HIDDEN than the case was built for.

Results
~~~~~~~

All nine runs pass in Verilator and in the simulator, and both HIDDEN runs pass.
The figures are 150 cycles between events, 144 pairs per event and a latency of 199 cycles.

================  ==============  =================
run               simulated time  Verilator CPU (s)
================  ==============  =================
``workload``      18 us           0.43
``random``        18 us           0.42
``errors``        32 us           0.76
``core_reset``    28 us           0.62
``hclk_reset``    33 us           0.71
``run_control``   33 us           0.72
``ahb``           267 us          5.52
``bridge_reset``  29 us           0.66
``large``         10 us           0.25
total                             10.1
================  ==============  =================

Line coverage of the RTL over the nine runs is 99.6% and branch coverage 97.6%.
The branches left are the test-mode side of the reset multiplexers (since covered by ``ahb``), the unused default state of the bridge, counter saturation (since covered by ``errors``), and two bridge branches for an access that finishes after an hclk reset dropped its request, which the four-cycle minimum pulse does not leave time for.

We broke copies of the RTL on purpose to see the bench fail.
It caught a reversed rank tie rule (``random``), a score compared on 16 bits (``large``), an SRAM refusal that ignores events in flight (``run_control``), a core half that takes a raised request as new after its reset (``bridge_reset``), a one-cycle ERROR (``ahb``), a held ``ahb_hrdata`` (``ahb``), a stale ``CTRL`` read behind its write (``ahb``), an hclk reset released through its synchronizer (``hclk_reset``), ``RUN`` sent to the core without its two-cycle delay (``hclk_reset``), an overrun that leaves the track window open and a lost stray count (``errors``).
A score compared on 18 bits passes every sign-off run and fails ``tests/run_hidden.sh`` at HIDDEN = 8.

Two faults could not be reached from the ports.
The hclk side ends a pending core access with ERROR as soon as its copy of the core reset is set, so the core half never finds a request still raised when it leaves reset, and removing its error acknowledge changes nothing that the ports show.
A legal ``hresetn`` pulse of four cycles outlasts the longest core access, so the old acknowledge that the core half suppresses after an hclk reset never meets a new request in these runs.
The bench holds ``scan_en`` low, so scan shift is left to the scan shift simulation.
