source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage eco_timing
set ::clock_tree_built 1
set label $::env(TIMING_LABEL)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out $::env(TIMING_OUT)
file mkdir $out

# ONE CORNER AND ONE MODE
# Each corner is timed alone, as sign-off times it: with several loaded, one
# reference register serves them all and the port budgets move.
foreach lib $::env([dict get {slow FLOW_LIBS typical FLOW_LIBS_TYPICAL fast FLOW_LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_db $::env(TIMING_DB).odb
read_constraints
set_routing_layers -signal $routing(signal) -clock $routing(clock)

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${label}_${corner}_${mode}.spef
read_spef $out/${label}_${corner}_${mode}.spef
read_sdc $::env(TIMING_SDC)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "flow: eco_timing %s %s %s block setup %.1f ps, hold %.1f ps" $label $corner $mode $setup $hold]

# THROUGH THE PATCH
# The worst paths through the outputs of the spares that the patch takes; the
# base layout has none.
set block [ord::get_db_block]
set worst_setup inf
set worst_hold inf
set report $out/${label}_${corner}_${mode}_patch.rpt
file delete $report
if {[info exists ::env(TIMING_SPARES)] && [file exists $::env(TIMING_SPARES)]} {
  set channel [open $::env(TIMING_SPARES)]
  set spares [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $spares {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      set slack_max [get_property $pin slack_max]
      set slack_min [get_property $pin slack_min]
      if {$slack_max < $worst_setup} {
        set worst_setup $slack_max
        set setup_pin [get_full_name $pin]
      }
      if {$slack_min < $worst_hold} {
        set worst_hold $slack_min
        set hold_pin [get_full_name $pin]
      }
    }
  }
  report_checks -through [get_pins $setup_pin] -path_delay max -fields {slew cap} -digits 1 >> $report
  report_checks -through [get_pins $hold_pin] -path_delay min -fields {slew cap} -digits 1 >> $report
  puts [format "flow: eco_timing %s %s %s patch setup %.1f ps (%s), hold %.1f ps (%s)" $label $corner $mode \
    $worst_setup $setup_pin $worst_hold $hold_pin]
}
