source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage grt
set ::clock_tree_built 1
load_stage 4_cts corners

# LAYER CAPACITY
foreach {layer adjustment} $grt(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
source [file join [file dirname [info script]] report_timing.tcl]
report_stage 5_1_routed

# REPAIR ON ROUTED WIRES
global_route -start_incremental
repair_design
repair_timing -setup
if {$grt(hold_margin) ne "none"} {
  unset_dont_use $cts(hold_cells)
  repair_timing -hold -hold_margin $grt(hold_margin)
  set_dont_use $cts(hold_cells)
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# The incremental update reports no congestion, and a full route takes
# seconds. It stops the stage on any overflow.
global_route -congestion_report_file $build/reports/5_1_grt_congestion.rpt

# ANTENNAS
# The trimmed technology, like the kit's, states no antenna rules and the
# library has no diode, so a violation here stops the flow.
set antennas [check_antennas -report_file $build/reports/5_1_grt_antenna.rpt]
puts "flow: 5_1_grt antenna violations $antennas"
if {$antennas > 0} {
  exit 1
}

# REPORTS
estimate_parasitics -global_routing
report_stage 5_1_grt
report_zones 5_1_grt

save_stage 5_1_grt
