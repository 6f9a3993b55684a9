Supply grid fed at the strap ends
=================================

The first grid made every M7 strap a supply pin over its whole length, and the drop analysis then fed each strap as an ideal source from end to end.
The chip has no M8 or M9, so it can reach the M7 straps only at the block's north and south edges.
The straps now run out to both edges, and a pin 1.08 um deep stands at each end and nowhere else.
The same pins are the feed points of sign-off's drop analysis (``[power] sources`` of the sign-off configuration).

Fed at the ends only, the first grid (M5 0.216 / 5.4, M6 0.288 / 21.6, M7 0.544 / 21.6 um) dropped 5.75% on the flow's estimate, against 2.1% when fed along the straps.
Wider M5 (0.408) and M7 straps of 1.0 um at 10.8 um brought the estimate to 2.33%, with 1.2 mW on each SRAM.

The first complete sign-off run on that layout failed on two counts:

::

   fail   ir      drop/VDD | 5.5627 % (at most 3), 38.9 mV at u_track_ingest.g_bank[1].u_sram.u_macro (4.12, 29.184)
                  drop/VSS | 5.0106 % (at most 3), 35.1 mV at u_track_ingest.g_bank[1].u_sram.u_macro (4.12, 29.184)
   fail   drc     rule/M7.W.2 | 49 of 'Max. horizontal width of M7 : 640nm' at (89.48, 39.83) ...

Sign-off counts each SRAM at its Liberty power (2.82 mW) with the specification's 1.2 mW on top, so the 17 SRAMs drew 68 of 74 mW, about three times what the flow's estimate had given them.
The worst points were the two track SRAMs, then in the middle of the west edge, 35 um from either feed: 38.9 mV, against 16 to 20 mV at the lookup SRAMs and 15 mV for the logic.
The flow's estimate now counts SRAM power as sign-off does, and on that same layout it read 5.96% (41.7 mV at the same SRAM), slightly above sign-off.

Three changes followed, each judged on the placed design at the typical corner:

- The track SRAMs moved to the north-west and south-west corners, next to the feed (5.05% with M7 at 0.64 / 10.8).
- M7 straps are 0.64 um, the widest the deck allows, and denser: 3.76% at 5.4 um, 3.10% at 3.6 um, 2.88% at 2.7 um.
  Past 3.6 um the gain is small, because the drop then sits on the M5 straps over each SRAM.
- M5 straps at 2.7 um: 2.43% with M7 at 3.6 um, the chosen grid.
  M6 at 10.8 um did less (2.97%), and a denser grid of its own over each SRAM made the drop worse (11.4%), since the core straps stop at the macro halo.

=======================================  ===============  ===============
                                          first sign-off   chosen grid
=======================================  ===============  ===============
estimate, typical, routed                 5.96%            2.44% (VSS 2.11%)
worst point                               track SRAM       track SRAM, 17.1 mV
M5 / M7 track share                       15% / 19%        30% / 36%
global route, total use                   13.3%            16.1%, no overflow
router violations                         0                0
setup / hold after the ECO (flow)         +51.8 / +5.1     +39.4 / +7.7
=======================================  ===============  ===============

With 1.2 mW on each SRAM and nothing else, the chosen grid drops 0.95% (VDD) and 0.90% (VSS).
The sign-off figure of the chosen grid is in ``signoff_final.rst``.
