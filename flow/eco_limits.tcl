source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage eco
set ::clock_tree_built 1
run_hook $::env(FLOW_ECO_HOOK)
set rules $platform/rcx_patterns.rules

# SLOW CORNER ALONE: LIMITS AFTER THE HOLD REPAIR
# The hold repair runs at the fast corner alone, where a hold buffer that
# drives a long net or several loads meets the slew limit that it misses at
# the slow corner. Slew, capacitance and fanout are therefore repaired once
# more here, at the slow corner alone, on extracted wires; only the cells that
# change move, and only their nets are routed again.
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $build/6_1_eco.odb
read_constraints
set_routing_layers -signal $routing(signal) -clock $routing(clock)
remove_fillers
extract_for_timing $rules
read_sdc $::env(FLOW_SDC)
set before [sta::max_slew_violation_count]
puts "flow: 6_1_eco slow corner alone, $before slew limits missed before repair"
if {$before == 0} {
  # The layout of the hold session stands as it is.
  exit 0
}
if {$before > 0} {
  global_route -start_incremental
  repair_design
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build/reports/6_1_eco_limits_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $routing(top) -verbose 1
  puts "flow: 6_1_eco limits router violations [drt::detailed_route_num_drvs]"
}

# FILL
filler_placement $fill(cells)
global_connect
check_placement -verbose
save_stage 6_1_eco 1
extract_for_timing $rules
puts "flow: 6_1_eco slow corner alone, [sta::max_slew_violation_count] slew limits missed after repair"
