source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage eco
set ::clock_tree_built 1
load_stage 6_final corners
run_hook $::env(FLOW_ECO_HOOK)
set rules $platform/rcx_patterns.rules

# EXTRACTED TIMING
# The constraints are read again once the wires are extracted, since the port
# budgets count from the mean clock arrival that the extraction gives.
remove_fillers
extract_for_timing $rules
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] report_timing.tcl]
report_stage 6_1_start

# CLOCK SKEW ON EXTRACTED WIRES
# The routed trees are evened out towards the skew bound of the
# specification's Clocking section before any data path is repaired.
if {$eco(clock_skew) ne "none"} {
  even_routed_clock_tree $rules $eco(clock_skew) $routing(top)
  read_sdc $::env(FLOW_SDC)
  report_stage 6_1_clock
}

# SETUP AND LIMITS ON EXTRACTED WIRES
# Each round repairs, routes the touched nets again and extracts them. Hold
# follows at the fast corner alone.
repair_on_routed_wires $rules $eco(setup_margin) $routing(top)
puts "flow: 6_1_repair router violations [drt::detailed_route_num_drvs]"
check_placement -verbose
save_stage 6_1_repair
