Hold at the fast corner: the flow against sign-off
==================================================

The ECO stage repairs hold at the fast corner in a session of that corner alone (``flow/eco_hold.tcl``), on the router's own extraction.
On release 2.1 that session ended at +3.8 ps, and sign-off read +0.8 ps on the same layout and the same path, from the load bus write data into a weight SRAM:

::

   flow, 6_1_eco_hold_again.log:  flow: 6_1_eco fast corner alone, hold WNS 3.8 ps before repair
   sign-off, timing/func/FF/hold.rpt:
     u_mlp_array.cfg_wdata_q[39]$_DFF_P_/QN -> _42938_/Y (INVx6) -> u_mlp_array.g_column[0].u_sram.u_macro/wd_in[39]
     0.0008   slack (MET)

The derivative ended its ECO at +0.5 ps by the flow's session, and sign-off's ``slack`` check failed on it at -1.7 ps.

Cause
-----

We timed the release 2.1 layout at FF in sessions of our own, changing one input at a time.
Sign-off's session, its libraries (the RVT views and its copies of the SEQ views), the full metal stack and its extraction rules were taken from its folder of run ``release_2_1``.
The flow's session reads the FF views of the flow, the trimmed stack and the router's extraction.

=========================  ===============================================  ===================  ===================
timer                      parasitics                                       libraries            slack at wd_in[39]
=========================  ===============================================  ===================  ===================
router (the flow)          router's extraction                              flow                 +3.79 ps
open (sign-off's timer)    router's SPEF of the same layout                 sign-off             +3.37 ps
router                     sign-off's SPEF                                  flow                 +1.18 ps
open                       sign-off's SPEF                                  flow                 +0.85 ps
open                       sign-off's SPEF                                  sign-off             +0.85 ps
open                       open extractor on the trimmed stack              flow                 +0.82 ps
sign-off                                                                                         +0.85 ps
=========================  ===============================================  ===================  ===================

About 2.5 ps of the gap comes from the parasitics: the router extracts the layout with an engine of its own, and sign-off with OpenROAD's.
About 0.4 ps comes from the router's timer, which with the same SPEF gives the buffer that drives the SRAM clock pin (``sram_clock2430``, 25 fF) 0.5 ps less delay.
The libraries, the trimmed stack and its rules, the derates, the 8 ps of uncertainty, the 3.5 ps of reconvergence credit and the SRAM's 50 ps hold time play no part.
The open extractor run on the trimmed stack with the via resistances of ``setRC.tcl`` gives sign-off's slack within 0.51 ps at every end of release 2.1.

Both extractions give the nets nearly the same totals (the INVx6 net into five SRAMs and a hold buffer 46.4 against 46.6 fF and 3,291 against 3,314 ohm), but the router's splits them into two to three times as many resistors and places the capacitance otherwise.
On the path that moves delay from the wire to the driver, and puts the SRAM clock later by sign-off:

=====================================  ======================  =====================
point                                  router's extraction     open extractor
=====================================  ======================  =====================
_42938_/Y (INVx6), delay               17.6 ps                 15.6 ps
wire to wd_in[39]                      21.1 ps                 22.2 ps
data arrival                           208.2 ps                206.8 ps
clock at the SRAM's clk pin            149.9 ps                151.5 ps
slack                                  +3.8 ps                 +0.8 ps
=====================================  ======================  =====================

Over all ends the router's view is kinder than sign-off's, most on the SRAM inputs (ends with less than 30 ps of hold by sign-off; router's view minus sign-off):

===================  ======================  ======================
ends                 release 2.1             derivative, before
===================  ======================  ======================
register D           +0.7 ps, up to +3.6     +0.6 ps, up to +4.9
register SI          +0.4 ps, up to +4.5     +0.4 ps, up to +4.7
SRAM wd_in           +1.8 ps, up to +3.9     +1.9 ps, up to +5.0
SRAM addr_in         +2.2 ps, up to +4.7     +2.2 ps, up to +6.0
SRAM ce_in, we_in    +1.9 to +2.6 ps         +2.2 to +2.4 ps
===================  ======================  ======================

On the derivative the worst end by sign-off was a track input (``trk_data[35]`` to ``u_track_ingest.data_q[35]``, -1.65 ps), which the flow read at +0.57 ps.

Fix
---

The hold passes of the derivative now time the layout on the open extractor's parasitics (``eco(hold_parasitics) open``).
Before each pass ``flow/extract_spef.tcl`` extracts the saved DEF in an OpenROAD session of its own, with the trimmed stack, its rules and the via resistances of ``setRC.tcl``, and the hold session reads that SPEF in place of the router's extraction.
The SDC is read between two reads of the SPEF, as sign-off does, so that the port budgets count from the mean clock arrival on the same wires.
After the repair the written layout is extracted again the same way for the reported slack.
The margins stay at 0.5 ps for the first pass and 0 for the pass after the limit repair.
``tmc_top`` keeps the router's extraction, so that release 2.1 is built as it was signed off.

Results
-------

``make LEVEL=tmc_top_h8 THREADS=4 eco``, then ``signoff run signoff/tmc_top_h8.toml --only slack`` (``build/signoff/h8_slack_before`` and ``build/signoff/h8_slack``):

::

   flow: 6_1_eco hold on the open extractor's parasitics of 6_1_repair
   flow: 6_1_eco fast corner alone, hold WNS -42.8 ps before repair
   flow: 6_1_eco fast corner alone, hold WNS 1.1 ps after repair
   flow: 6_1_eco hold on the open extractor's parasitics of 6_1_eco
   flow: 6_1_eco no hold repair, 1.1 ps against a margin of 0.0 ps

   PASS  slack        42 of 42 items passed, 157 s
   figures: period_ns=1 setup_slack_ns=0.054849 hold_slack_ns=0.001336

=============================================  ==========================  ==========================
derivative                                     before                      after
=============================================  ==========================  ==========================
hold at FF, flow's last hold pass              +0.6 ps (router)            +1.1 ps (open extractor)
hold at FF, flow's report (router, 3 corners)  +0.5 ps                     +2.3 ps
hold at FF, sign-off                           -1.65 ps, 4 of 27,610 ends  +1.34 ps (``trk_data[44]``)
hold at TT and SS, sign-off                    +9.8 and +22.5 ps           +11.1 and +22.1 ps
setup at SS, sign-off                          +54.8 ps                    +54.8 ps
hold cells (HB1 to HB4) in the netlist         1,506                       1,633
cells, cell area                               47,906, 8,646.4 um2         48,023, 8,654.7 um2
=============================================  ==========================  ==========================

Release 2.1 was rebuilt with the changed flow (``make THREADS=4 eco-metal handoff``).
Its final DEF is identical to that of run ``release_2_1`` (``cmp``), and so are the base, the metal-only change of release 1.2 and every hand-off view.

Not checked
-----------

- Only sign-off's ``slack`` check ran on the new derivative layout, not the whole sign-off, and the derivative's views were not rebuilt.
- The sessions of our own that split the gap are not part of the flow. The router's timer still reads the SRAM inputs up to 0.7 ps kinder than sign-off on the same SPEF, and the derivative's margins were left as they were.
- The flow's three-corner report of the ECO stage still reads the router's extraction, so its hold figure at FF is kinder than sign-off's.
