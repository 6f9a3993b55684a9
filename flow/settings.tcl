# FLOORPLAN
set floorplan(utilization) 0.52           ;# (standard cells + macros) / core area
set floorplan(aspect)      4.0            ;# die width over height, long edges north and south
set floorplan(core_margin) 1.08           ;# die edge to core, four rows
set floorplan(site)        asap7sc7p5t
set floorplan(zones)       {west stations array east}
set floorplan(min_width,east) 40.0

# Outlines frozen (specification, Floorplan): die and core in um. tmc_top at
# HIDDEN 6 was frozen at RTL freeze, the derivative tmc_top_h8 at HIDDEN 8 at
# its first synthesis, by the same rule. Other widths, built only for study,
# still size their outline from the synthesized area.
set floorplan(frozen,6) {{318.60 79.65} {316.44 77.49}}
set floorplan(frozen,8) {{335.88 83.97} {333.72 81.81}}
set floorplan(frozen_hidden) 6
if {[info exists ::env(HIDDEN)] && [info exists floorplan(frozen,$::env(HIDDEN))]} {
  set floorplan(frozen_hidden) $::env(HIDDEN)
}
lassign $floorplan(frozen,$floorplan(frozen_hidden)) floorplan(frozen_die) floorplan(frozen_core)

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
# A table of pins to keep (FLOW_PIN_TABLE: release 2.0 keeps those of release
# 1.2); without one the pins are placed by the rules below
set pins(table) [expr {[info exists ::env(FLOW_PIN_TABLE)] ? $::env(FLOW_PIN_TABLE) : ""}]
set pins(hor_layer) M4
set pins(ver_layer) M5
set pins(north) {stub*}
set pins(south) {cand_* core_clk core_rst_n}
set pins(west)  {trk_*}
set pins(west_band) 8.4                 ;# um in the middle of the west edge for the track pins
set pins(east)  {ahb_* hclk hresetn scan_en test_mode scan_in* scan_out*}

# ROUTING
set routing(signal) M2-M7
set routing(clock)  M4-M7
set routing(top)    M7

# POWER GRID
set pdn(m5_width) 0.408
set pdn(m5_pitch) 2.7
set pdn(m6_width) 0.288
set pdn(m6_pitch) 21.6
set pdn(m7_width) 0.64
set pdn(m7_pitch) 3.6
set pdn(pin_depth) 1.08           ;# supply pins at each end of an M7 strap
set pdn(volts,slow)    0.63         ;# supply of each corner, for the drop estimate
set pdn(volts,typical) 0.70
set pdn(sram_mw)       1.2          ;# per SRAM, on top of its Liberty power

# PLACEMENT
set place(density) 0.60

# SPARE CELLS (specification, Spare cells)
# A group: the cell and how many of it. Every input of a spare is held by the
# group's tie cell, but the flops' scan enable (scan_en), scan input (their
# chain) and clock (the core_clk tree).
set spare(mix) {
  SDFHx1_ASAP7_75t_L  2
  INVx1_ASAP7_75t_L   2
  INVx2_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L  2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AO21x1_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L  1
  AND2x2_ASAP7_75t_L  1
  OR2x2_ASAP7_75t_L   1
  XOR2x2_ASAP7_75t_L  1
  XNOR2x2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L   1
}
set spare(tie)   TIELOx1_ASAP7_75t_L
set spare(hclk)  {east 2}             ;# zone and flops of a group clocked by hclk, beside the AHB slave
set spare(rows)  4                     ;# rows of a group as it is first put down
# Groups of each zone as columns by rows, spread evenly over the zone
set spare(grid,west)     {1 2}
set spare(grid,stations) {5 3}
set spare(grid,array)    {5 3}
set spare(grid,east)     {2 4}
# The array zone of the derivative (HIDDEN 8) is 147.80 um wide against 121.55
# at 6: six columns keep the column pitch of HIDDEN 6 (24.6 um against 24.3)
if {[info exists ::env(HIDDEN)] && $::env(HIDDEN) == 8} {
  set spare(grid,array) {6 3}
}
set spare(clear)  1.0                  ;# um kept free around a group's first place
set spare(bound)  30.0                 ;# um, any cell to the nearest spare of each type

# CLOCK TREE
set cts(buffers)     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L  ;# the builder's root of every tree; the main roots take main_root
set cts(wire_layer)  M5
set cts(sram_clock)  clk
set cts(sram_buffer) BUFx12_ASAP7_75t_L   ;# one for each SRAM clock pin (25 fF)
set cts(hold_margin) none           ;# no hold repair on the tree's estimate: hold is repaired on extracted wires (eco)
set cts(hold_cells)  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Cluster drivers (specification, Clocking): the gates that clone_families
# names are copied for each cluster of their registers, at most clone_sinks
# registers and clone_span um a side; the other gates are copied only where
# clone_other_span is set, and every gate stands at the centre of its
# registers. Gates keep the ICGx1 of the RTL unless gate_sizes sizes them by
# the registers they drive (most registers and cell). gated_root replaces the
# builder's root cell behind each gate, and single_gate the cell of a gate that
# drives one buffer; both were the tree of release 2.0.
set cts(clone_sinks) 48             ;# 0: no copies
set cts(clone_span)  32.0
set cts(clone_families) {*u_stage_gate*}
set cts(clone_other_span) 0         ;# um; 0: no copies of the other gates
set cts(gate_sizes)  {}
set cts(gated_root)  none
set cts(single_gate) none
set cts(main_root)   BUFx24_ASAP7_75t_L

# Trials recorded in the run record clock_tree_2_0, off in the release:
# a trunk of our own to 2^trunk_levels taps with the builder below them
# (trunk_levels, trunk_masters, gate_nets), buffers for clusters of ungated
# registers (leaf_clusters, leaf_sizes), the builder on the clock net alone
# down to the cluster drivers (drivers_only), leaf driver sizing towards the
# median arrival (trim_*), and input port registers one level up the tree
# (port_hold).
set cts(trunk_levels) 0
set cts(trunk_masters) {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts(gate_nets)   0
set cts(leaf_clusters) 0
set cts(leaf_sizes)  {{8 BUFx4_ASAP7_75t_L} {16 BUFx6f_ASAP7_75t_L} {24 BUFx8_ASAP7_75t_L} {32 BUFx12_ASAP7_75t_L}}
set cts(drivers_only) 0
set cts(trim_rounds) 0
set cts(trim_tolerance) 2.0         ;# ps
set cts(trim_families) {
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
}
set cts(port_hold)   none           ;# ps

# Registers held within a window of balance_width ps of one another at the
# slow corner on the placement estimate, by a delay buffer ahead of an early
# branch or a larger cell on a late one (flow/clock_balance.tcl); 0: the tree
# as built. A window of 20 ps keeps sign-off's skew at SS under the 25 ps
# bound on both parts (run record clock_balance).
set cts(balance_width) 20.0
set cts(balance_changes) 200        ;# trial changes at most
set cts(balance_late_weight) 4      ;# a late register counts this many early ones
set cts(balance_families) {
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
   BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
set cts(balance_delay_cells) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}  ;# BUFx4 first, then slower
set cts(scan_order)  walk           ;# scan chains by a walk of the tree; nearest: by the leaf centres

# GLOBAL ROUTE
# Capacity held back per layer for the detailed router. None is needed: the
# global route ends without overflow and the detailed route without violations.
set grt(adjustments) {}
set grt(hold_margin) none           ;# no hold repair on the global route's estimate (see cts(hold_margin))

# ECO ON THE ROUTED DESIGN
set eco(setup_margin) 45.0          ;# ps, the target of +40 ps at SS with room for the hold pass
set eco(clock_skew)   none          ;# trial: ps, evening out the routed trees; none: left as routed
set eco(hold_margin)  0.5           ;# ps, extracted wires at the fast corner alone; sign-off read 0.3 to 0.5 ps less
set eco(hold_again)   0.0           ;# ps, the pass after the slow corner's limit repair: real misses alone
set eco(fast_slew)    140.0         ;# ps, slew bound of the fast hold session: 0.46 of the 320 ps limit, the
                                    ;# ratio of fast to slow slew on the hold buffers that missed it (169 / 366 ps)
set eco(hold_parasitics) router     ;# parasitics of the hold sessions: router, its own extraction; open, sign-off's extractor

# The router's extraction reads hold at the fast corner kinder than sign-off,
# by about 2 ps on the SRAM inputs and by up to 6 ps on single ends (record
# hold_gap). The derivative's hold passes therefore time the layout on the
# open extractor's parasitics. Release 2.1 keeps the router's, so that its
# layout stays as it was signed off. The derivative's last pass keeps 1 ps,
# because a track input that it left at 0.0 ps read -0.4 ps at sign-off.
if {[info exists ::env(DESIGN)] && $::env(DESIGN) eq "tmc_top_h8"} {
  set eco(hold_parasitics) open
  set eco(hold_again) 1.0
}

# FILL
# Filler cells alone: the decap cells carry M1 obstructions that can meet
# wires already routed.
set fill(cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# BASE OF RELEASE 1.2
# The base layers of release 1.2 are those of release 1.1, which make signoff
# rebuilds as the start of release 2.0's [frozen] table. FLOW_RELEASE 1.1
# gives that build the tree and repairs of release 1.1.
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) eq "1.1"} {
  set cts(clone_sinks) 0
  set cts(gated_root)  none
  set cts(root_buffer) BUFx24_ASAP7_75t_L
  set cts(main_root)   none
  set eco(setup_margin) 0.0
  set cts(hold_margin) 10.0
  set cts(scan_order)  nearest
  set cts(balance_width) 0
  set grt(hold_margin) 5.0
  set eco(hold_margin) 1.0
  set eco(fast_slew)   none
}
