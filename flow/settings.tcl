# FLOORPLAN
set floorplan(utilization) 0.52           ;# (standard cells + macros) / core area
set floorplan(aspect)      4.0            ;# die width over height, long edges north and south
set floorplan(core_margin) 1.08           ;# die edge to core, four rows
set floorplan(site)        asap7sc7p5t
set floorplan(zones)       {west stations array east}
set floorplan(min_width,east) 40.0

# Cells are counted into zones by the unit instance that holds them.
set floorplan(units,west)     {u_track_ingest* u_event_ctrl* u_core_reset*}
set floorplan(units,stations) {g_station* u_pair_stream*}
set floorplan(units,array)    {u_mlp_array* u_output_layer*}
set floorplan(units,east)     {u_winner* u_cand_out* u_ahb_slave* u_cfg_bridge*}

# MACROS
set macro(orientations)  {R0 MY MX R180}
set macro(halo)          1.08             ;# rows cut around every macro
set macro(pin_rows)      3.24             ;# free rows at each pin edge, for hold buffers
set macro(channel)       10.0             ;# narrower gaps between macros get a soft blockage

# PINS
set pins(hor_layer) M4
set pins(ver_layer) M5
set pins(north) {stub*}
set pins(south) {cand_* core_clk core_rst_n}
set pins(west)  {trk_*}
set pins(east)  {ahb_* hclk hresetn scan_en test_mode scan_in* scan_out*}

# ROUTING
set routing(signal) M2-M7
set routing(clock)  M4-M7
set routing(top)    M7

# POWER GRID
set pdn(m5_width) 0.216
set pdn(m5_pitch) 5.4
set pdn(m6_width) 0.288
set pdn(m6_pitch) 21.6
set pdn(m7_width) 0.544
set pdn(m7_pitch) 21.6

# PLACEMENT
set place(density) 0.60
