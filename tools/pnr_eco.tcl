# ECO STEPS OF THE PLACE-AND-ROUTE TOOL
# Sourced by flow/eco.tcl and flow/eco_hold.tcl. The timer of laypnr sees a
# plain extract_parasitics only once write_spef and read_spef bring it in
# (LPN-0014); -for_timing hands it over at once.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Setup and limits on routed wires: each round repairs, routes the touched
# nets again and extracts them. Hold is left to the fast corner alone.
proc repair_on_routed_wires {rules setup_margin top_layer} {
  repair_routed_timing -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
}

# The routed clock trees evened out against a skew bound: cells of the tree
# are resized or moved, their nets routed again and extracted, and a round
# stands only if the skew falls and the checks that were met stay met.
proc even_routed_clock_tree {rules max_skew top_layer} {
  repair_clock_tree -max_skew $max_skew -judge_by skew -rounds 4 -more_rounds \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
}

# METAL-ONLY CHANGE
# Sourced by flow/eco_route.tcl and flow/eco_layout.tcl. The router routes
# anew every net that has wire above its top layer (DRT-9675), so the patch's
# nets are routed on M2 to M4 in a scratch session in which every other wire
# is held. Neither its antenna cure nor its timing may add a cell there.
proc route_patch_nets {report top_layer} {
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -skip_antennas -no_timing -verbose 1
}

# The same router on the whole spliced layout mends what the held wires hid
# from it, and then counts what is left without routing.
proc repair_spliced_layout {report top_layer} {
  route_patch_nets $report $top_layer
}

proc count_route_violations {report top_layer} {
  detailed_route -check_only -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  return [drt::detailed_route_num_drvs]
}
