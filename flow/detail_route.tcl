source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage route
set ::clock_tree_built 1
load_stage 5_1_grt corners

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $routing(top) -verbose 1
puts "flow: 5_2_route router violations [drt::detailed_route_num_drvs]"

save_stage 5_2_route
