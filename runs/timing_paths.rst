Worst setup paths by stage
==========================

Run ``signoff_clean_checkout``: ``make signoff`` on a clean checkout of commit ``92b9a60``, which rebuilt the block from RTL to GDS and then ran the sign-off command.
The flow's path lists (``reports/STAGE_paths.tsv``, slow corner, func mode, 5% OCV and 30 ps uncertainty) and sign-off's ``timing/func/SS/setup.rpt`` give the worst path of each unit below.

Worst path of each unit
-----------------------

==============  =====================  ======================  ===================  ==========================================================
unit            placement (3_2_place)  global route (5_1_grt)  ECO stage (6_1_eco)  worst path at the ECO stage
==============  =====================  ======================  ===================  ==========================================================
output layer    +72.8 ps, 32 stages    +43.9 ps, 33 stages     +39.4 ps, 33 stages  ``product[0]`` to ``sum_out[17]`` of column 2
systolic array  +26.5 ps, 22 stages    +42.0 ps, 21 stages     +43.3 ps, 22 stages  weight register to ``product[14]`` of a processing element
stations        +60.8 ps, 28 stages    +47.5 ps, 21 stages     +49.3 ps, 22 stages  lookup word to ``near_feature`` of station 3
track ingest    +119.7 ps, 13 stages   beyond the list         beyond the list      event age to the track SRAM's chip enable
AHB-Lite slave  +758.5 ps              +801.9 ps               +802.3 ps            bridge acknowledge to ``ahb_hresp`` (hclk, 4 ns)
==============  =====================  ======================  ===================  ==========================================================

Each list holds the 491 worst endpoints; the winner and the candidate output have no path among them.

Worst path at sign-off
----------------------

Sign-off's worst setup path in func mode at SS is the output layer's accumulation, +50.5 ps (the flow's own figure for the same path was +39.4 ps):

::

   Startpoint: u_output_layer.g_cell[2].u_pe.product[0]$_DFF_P_
   Endpoint: u_output_layer.g_cell[2].u_pe.sum_out[17]$_DFF_P_
      0.2659 ^ u_output_layer.g_cell[2].u_pe.product[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.3417 v u_output_layer.g_cell[2].u_pe.product[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ...      22 full adders (FAx1) of the 19-bit ripple sum, with inverters between them
      1.1414 v u_output_layer.g_cell[2].u_pe.sum_out[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             -0.0300    1.2008   clock uncertainty
             -0.0170    1.1919   library setup time
                        0.0505   slack (MET)

The path is one register stage of the output row: the product of an INT8 output weight and a hidden activation, registered, then added to the partial sum from the column before.
The launch clock arrives 35 ps later than the capture clock's leaf (0.2659 against 1.2308 - 1.0), through two different clock-gate branches of the output row.

What was changed for timing
---------------------------

No RTL change was made for timing.
The RTL was pipelined for 1.0 GHz at SS from its first version (one multiply and one add per register stage in the array and the output row), and the first placement of the full RTL met the bar of the plan, WNS no worse than -50 ps, with +38.0 ps (run ``place`` in the runs table).
The flow's changes that moved these figures are recorded in their own runs: SRAM clock pins on the register tree (``cts_sram_clocks.rst``), the grid fed at the M7 strap ends with the track SRAMs in the corners (``power_grid_end_feed.rst``), and buffers at the ports (``signoff_first.rst``).
