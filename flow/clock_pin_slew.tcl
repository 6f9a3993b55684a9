source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage clock_pin_slew
set ::clock_tree_built 1

# SLEW AT THE CLOCK PINS OF ONE LAYOUT, AT ONE CORNER
# Each clock pin of a register, a clock gate or an SRAM that a clock reaches,
# with its worst transition on the extracted parasitics, one corner loaded
# alone as sign-off times it. Sign-off's clock-pin slew figure counts the
# register clock pins; the gates' and SRAMs' pins are listed beside them.
#   SLEW_DB      database without .odb
#   SLEW_CORNER  slow, typical or fast
#   SLEW_SDC     the mode's constraints
#   SLEW_SPEF    extracted parasitics
#   SLEW_OUT     table written: kind, clock, pin, master, slew in ps
set corner $::env(SLEW_CORNER)
foreach lib $::env([dict get {slow FLOW_LIBS typical FLOW_LIBS_TYPICAL fast FLOW_LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_db $::env(SLEW_DB).odb
read_spef $::env(SLEW_SPEF)
read_sdc $::env(SLEW_SDC)

set out [open $::env(SLEW_OUT) w]
puts $out "kind\tclock\tpin\tmaster\tslew_ps"
set rows 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    set kind register
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal]} continue
    if {[$mterm getName] ni {CLK clk}} continue
    set pin [sta::db_to_sta_pin $iterm]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    puts $out [join [list $kind [get_full_name [lindex $clocks 0]] [get_full_name $pin] $name [format %.2f $slew]] \t]
    incr rows
  }
}
close $out
if {$rows == 0} {
  puts "clock_pin_slew: no clock pin reached by a clock"
  exit 1
}
puts "clock_pin_slew: $rows clock pins at the $corner corner"
