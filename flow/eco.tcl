source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage eco
set ::clock_tree_built 1
load_stage 6_final corners
set rules $platform/rcx_patterns.rules

# EXTRACTED TIMING
# The constraints are read again once the wires are extracted, since the port
# budgets count from the mean clock arrival that the extraction gives.
remove_fillers
extract_parasitics -ext_model_file $rules
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] report_timing.tcl]
report_stage 6_1_start

# REPAIR
# Only new and resized cells move, and only their nets are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco(setup_margin)
unset_dont_use $cts(hold_cells)
repair_timing -hold -hold_margin $eco(hold_margin)
set_dont_use $cts(hold_cells)
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build/reports/6_1_eco_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $routing(top) -verbose 1
puts "flow: 6_1_eco router violations [drt::detailed_route_num_drvs]"

# FILL
filler_placement $fill(cells)
global_connect
check_placement -verbose
save_stage 6_1_eco 1

# REPORTS
extract_parasitics -ext_model_file $rules
read_sdc $::env(FLOW_SDC)
write_spef $build/6_1_eco.spef
report_stage 6_1_eco
report_clock_skew > $build/reports/6_1_eco_skew.rpt
report_supply_drop 6_1_eco typical
