# The scan enable network, which both modes hold constant: with the case
# analysis lifted, the arrival and slew of scan_en at every SE pin of the
# flops and clock gates, and the limits missed elsewhere. Same environment as
# timing.tcl.
source flow/setup.tcl
set ::clock_tree_built 1
set corner $::env(REVIEW_CORNER)
set mode $::env(REVIEW_MODE)
foreach lib $::env([dict get {slow FLOW_LIBS typical FLOW_LIBS_TYPICAL fast FLOW_LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_db $::env(REVIEW_DB).odb
source $platform/setRC.tcl
read_spef $::env(REVIEW_SPEF)
read_sdc constraints/tmc_$mode.sdc
puts "review: $corner $mode slew limits missed with the mode's constants: [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"

unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set block [ord::get_db_block]
foreach kind {flop gate} {
  set worst_arrival 0
  set worst_slew 0
  set where ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$kind eq "flop" && ![regexp {^SDF} $master]} continue
    if {$kind eq "gate" && ![regexp {^ICG} $master]} continue
    set pin [sta::db_to_sta_pin [$inst findITerm SE]]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {$arrival > $worst_arrival} { set worst_arrival $arrival; set where [$inst getName] }
    if {$slew > $worst_slew} { set worst_slew $slew }
  }
  puts [format "review: %s scan_en at %s SE pins: latest %.1f ps (%s), largest slew %.1f ps" $corner $kind $worst_arrival $where $worst_slew]
}
puts "review: $corner slew limits missed with scan_en free: [sta::max_slew_violation_count]"
report_check_types -max_slew -max_capacitance -violators
