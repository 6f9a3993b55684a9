source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage eco
set ::clock_tree_built 1
load_stage 6_final corners
set rules $platform/rcx_patterns.rules

# EXTRACTED TIMING
# The constraints are read again once the wires are extracted, since the port
# budgets count from the mean clock arrival that the extraction gives.
remove_fillers
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] report_timing.tcl]
report_stage 6_1_start

# SETUP AND LIMITS ON EXTRACTED WIRES
# Each round repairs, routes the touched nets again and extracts them. Hold
# follows at the fast corner alone.
repair_routed_timing -setup_margin $eco(setup_margin) -skip_hold \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer $routing(top)]
puts "flow: 6_1_repair router violations [drt::detailed_route_num_drvs]"
check_placement -verbose
save_stage 6_1_repair
