SRAM clocks on the register tree
================================

The clock tree stage takes the 17 SRAM clock pins off ``core_clk`` before ``clock_tree_synthesis`` and puts them back on the register tree afterwards.
In the first version each SRAM clock pin was connected straight to the leaf net whose register stood nearest it.
On placement estimates the block met setup and hold at all three corners after repair, and global routing left no overflow.
After detailed routing and extraction, hold failed by 87 ps:

::

   Startpoint: u_cand_out.trk_rd_bank$_SDFFE_PP0P_
   Endpoint: u_track_ingest.cand_bank$_SDFF_PP0_
    141.2  141.2   clock network delay (propagated)      launch
    304.7  304.7   clock network delay (propagated)      capture
           -86.8   slack (VIOLATED)

A walk up the clock network of the registers later than 300 ps found the same few leaf buffers (BUFx4) every time, and those were the leaves that carried an SRAM clock pin.
The fakeram clock pin loads 25 fF, as much as about fifty register clock pins, so a BUFx4 leaf with one or two SRAMs on it made its own registers 130 ps late (estimate: 400 to 414 ps against a mean of 271 ps).

The fix gives each SRAM a BUFx12 of its own, placed just outside the SRAM's pin edge and driven from the net that feeds the nearest leaf buffer, so the SRAM sits at the level of the leaves.

========================================  ==============  ==================
placement estimate, slow corner           leaf SRAMs      SRAM clock buffers
========================================  ==============  ==================
register clock arrivals                   152 to 414 ps   152 to 294 ps
SRAM clocks against the register mean                     +10 to +33 ps
hold before repair, TNS                   -13.9 ns        -11.1 ns
cells after hold repair                   47,033          46,770
========================================  ==============  ==================

========================================  ==============  ==================
routed and extracted                      leaf SRAMs      SRAM clock buffers
========================================  ==============  ==================
6_final setup / hold, slow                +65.4 / -86.8   +84.5 / -36.2
6_1_eco setup / hold, worst corner                        +39.9 / +5.2
========================================  ==============  ==================

The hold misses that remain after routing are at input ports (``scan_in``) and at the weight SRAMs' write data, and the ECO on extracted wires mends them.
The insertion delay of the estimate (about 270 ps at the slow corner, wires on M5) lies above the extracted one (244 ps at sign-off), while the spread of the register arrivals grows after routing (29 ps of skew at sign-off against 21 ps in the tree builder's report).
