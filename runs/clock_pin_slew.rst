Slew at the clock pins of the release 3.2 layouts
=================================================

``make clock-pin-slew`` (``flow/clock_pin_slew.tcl``) times the final layout of a part at each corner, one corner a session, on the flow's extracted parasitics of that layout (``6_1_eco.spef``), and lists the worst transition at the clock pins that a clock reaches, by kind of pin and clock.
It was run on the final layouts of run ``release_3_2`` (build of that run, commit ``e0325dd``), with the script of the commit that adds it:

::

   make CLOCK_FINAL=<release_3_2 build>/tmc_top/6_1_eco clock-pin-slew
   make LEVEL=tmc_top_h8 CLOCK_FINAL=<release_3_2 build>/tmc_top_h8/6_1_eco clock-pin-slew

Summary lines as printed (``summary.txt``), ``tmc_top``:

::

   slow     gate core_clk         256 pins, worst   74.84 ps at g_station[1].u_station.u_select_gate.u_icg/CLK
   slow     register core_clk   11949 pins, worst   58.03 ps at g_station[1].u_station.lut_b[9]$_DFF_P_/CLK
   slow     sram core_clk          17 pins, worst   29.21 ps at g_station[1].u_station.u_lut_a.u_macro/clk
   typical  gate core_clk         256 pins, worst   61.83 ps at g_station[1].u_station.u_select_gate.u_icg/CLK
   typical  register core_clk   11949 pins, worst   46.09 ps at g_station[1].u_station.lut_b[9]$_DFF_P_/CLK
   typical  sram core_clk          17 pins, worst   21.22 ps at g_station[1].u_station.u_lut_a.u_macro/clk
   fast     gate core_clk         256 pins, worst   57.58 ps at g_station[1].u_station.u_select_gate.u_icg/CLK
   fast     register core_clk   11949 pins, worst   41.24 ps at g_station[1].u_station.lut_b[9]$_DFF_P_/CLK
   fast     sram core_clk          17 pins, worst   17.13 ps at g_station[1].u_station.u_lut_a.u_macro/clk

``tmc_top_h8``:

::

   slow     gate core_clk         333 pins, worst   63.23 ps at g_station[3].u_station.u_residual_gate.u_icg/CLK
   slow     register core_clk   13063 pins, worst   60.07 ps at g_station[3].u_station.ahead[22]$_SDFF_PP0_/CLK
   slow     sram core_clk          19 pins, worst   29.11 ps at g_station[2].u_station.u_lut_a.u_macro/clk
   typical  gate core_clk         333 pins, worst   50.45 ps at g_station[3].u_station.u_residual_gate.u_icg/CLK
   typical  register core_clk   13063 pins, worst   41.57 ps at g_station[3].u_station.ahead[22]$_SDFF_PP0_/CLK
   typical  sram core_clk          19 pins, worst   21.23 ps at g_station[2].u_station.u_lut_a.u_macro/clk
   fast     gate core_clk         333 pins, worst   45.31 ps at g_station[3].u_station.u_residual_gate.u_icg/CLK
   fast     register core_clk   13063 pins, worst   36.01 ps at g_station[0].u_stub_ingest.g_bank[0].g_slot[0].word[21]$_DFF_P_/CLK
   fast     sram core_clk          19 pins, worst   17.23 ps at g_station[2].u_station.u_lut_a.u_macro/clk

The ``hclk`` pins (one gate and 135 registers in each part) stay under 26 ps at every corner.

Reading
-------

- Sign-off's clock-pin slew figure of run ``release_3_2`` is 45.101 ps on ``tmc_top`` and 40.321 ps on the derivative at TT (``report.json``, ``clock_slew_ps``).
  A session of the same kind on sign-off's own layout and TT parasitics gave the same register pins at 45.10 and 40.32 ps, so that figure counts the register clock pins; the session on sign-off's parasitics gave the worst clock gate pin at 61.46 ps (``tmc_top``) and 50.24 ps (derivative) at TT, and 74.84 and 63.02 ps at SS.
  That session was a one-off script run outside the repository; the table above is the committed script's, on the flow's extraction, which reads the register pins about 1 ps slower.
- The tree builder bounds the slew at its sinks at 60 ps on its own estimate at the slow corner; the clock gates are driven from the upper levels of the tree, and their clock pins are slower than any register's.
  On the derivative the worst register pin at SS reads 60.07 ps on the flow's extraction.
- Each of these pins is within the 320 ps Liberty limit that sign-off's electrical check holds, and sign-off times the arrivals through the gates with these edges.
  No target of the requirements bounds the slew at a clock gate's clock pin; the README lists the finding as an open point.
