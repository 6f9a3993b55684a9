source [file join [file dirname [info script]] .. .. flow setup.tcl]
set ::flow_stage eco_trial
set ::clock_tree_built 1
set out $::env(TRIAL_OUT)
source $out/change.tcl

# ONE CORNER ALONE
# Each corner is timed alone, as sign-off times it. With several corners
# loaded, one reference register serves them all and the port budgets move.
set corner $::env(TRIAL_CORNER)
set label $::env(TRIAL_LABEL)
foreach lib $::env([dict get {slow FLOW_LIBS fast FLOW_LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_db $::env(TRIAL_DB)
read_constraints
set_routing_layers -signal $routing(signal) -clock $routing(clock)

# EXTRACTED TIMING
# The timer takes the extracted wires from the SPEF that is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${label}_${corner}.spef
read_spef $out/${label}_${corner}.spef
read_sdc $::env(FLOW_SDC)
puts [format "flow: eco_trial %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# THE CHANGED PATH
# Through each functional load of the register, which the trial reaches over
# the inverter pair
set block [ord::get_db_block]
set report $out/reports/${label}_${corner}_path.rpt
file delete $report
foreach load $change(loads) {
  lassign $load inst_name pin_name
  set pin [sta::db_to_sta_pin [[$block findInst $inst_name] findITerm $pin_name]]
  puts [format "flow: eco_trial %s %s %s/%s setup slack %.1f ps, hold slack %.1f ps" $label $corner $inst_name \
    $pin_name [get_property $pin slack_max] [get_property $pin slack_min]]
  report_checks -through $pin -path_delay max -fields {slew cap} -digits 1 >> $report
  report_checks -through $pin -path_delay min -fields {slew cap} -digits 1 >> $report
}

if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  puts "flow: eco_trial $label $corner FAIL negative slack"
  exit 1
}
