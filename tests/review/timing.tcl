# One corner and one mode of a routed layout, as sign-off times it: clock
# arrivals and slews at every clock pin, the mean of the register arrivals,
# slack at scan inputs, SRAM pins, clock gate enables, port registers,
# crossings and resets. Environment: REVIEW_DB (without .odb), REVIEW_SPEF,
# REVIEW_CORNER (slow, typical, fast), REVIEW_MODE (func, shift), REVIEW_OUT
# (prefix of the tables written).
source flow/setup.tcl
set ::clock_tree_built 1
set corner $::env(REVIEW_CORNER)
set mode $::env(REVIEW_MODE)
set out $::env(REVIEW_OUT)
foreach lib $::env([dict get {slow FLOW_LIBS typical FLOW_LIBS_TYPICAL fast FLOW_LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_db $::env(REVIEW_DB).odb
source $platform/setRC.tcl
read_spef $::env(REVIEW_SPEF)
read_sdc constraints/tmc_$mode.sdc
set block [ord::get_db_block]

proc ps {value} {
  if {$value eq "" || [string is double -strict $value] == 0} { return $value }
  if {abs($value) > 1e20} { return inf }
  return [format %.2f $value]
}
proc pin_of {inst pin} { sta::db_to_sta_pin [$inst findITerm $pin] }

# CLOCK PINS
set arrivals [open $out.clock_pins.tsv w]
puts $arrivals "instance\tmaster\tkind\tclock_net\tx_um\ty_um\tlate_ps\tearly_ps\tslew_ps"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind sram; set pin clk
  } elseif {[regexp {^(SDF|DFF|ASYNC)} $name]} {
    set kind register; set pin CLK
  } elseif {[regexp {^ICG} $name]} {
    set kind gate; set pin CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  set p [sta::db_to_sta_pin $iterm]
  lassign [$inst getLocation] x y
  puts $arrivals [join [list [$inst getName] $name $kind [[$iterm getNet] getName] [format %.2f [micron $x]] [format %.2f [micron $y]] \
    [ps [get_property $p arrival_max_rise]] [ps [get_property $p arrival_min_rise]] [ps [get_property $p slew_max]]] "\t"]
}
close $arrivals

# MEAN REGISTER ARRIVAL, AS THE PORT BUDGETS USE IT
foreach clock {core_clk hclk} {
  puts [format "review: %s %s %s mean register arrival %.2f ps" $corner $mode $clock [mean_clock_arrival $clock]]
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    puts "review: $corner $mode $clock reference pin [lindex [split $key ,] 1]"
  }
}

# SLACK AT DATA PINS OF INTEREST
set slacks [open $out.pin_slacks.tsv w]
puts $slacks "instance\tmaster\tpin\tsetup_ps\thold_ps"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set data_pins {}
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend data_pins [[$iterm getMTerm] getName]
      }
    }
  } elseif {[regexp {^SDF} $name]} {
    set data_pins {SI D}
  } elseif {[regexp {^ICG} $name]} {
    set data_pins {ENA}
  } elseif {[regexp {^ASYNC} $name]} {
    set data_pins {D RESETN SETN}
  }
  foreach pin $data_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set p [sta::db_to_sta_pin $iterm]
    puts $slacks [join [list [$inst getName] $name $pin [ps [get_property $p slack_max]] [ps [get_property $p slack_min]]] "\t"]
  }
}
close $slacks

# HOLD AND SETUP PATHS BELOW A BOUND
proc write_paths {file delay bound} {
  set channel [open $file w]
  puts $channel "startpoint\tendpoint\tslack_ps\tlaunch\tcapture"
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $bound -sort_by_slack] {
    puts $channel [join [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [ps [get_property $path_end slack]] [get_name [get_property $path_end startpoint_clock]] \
      [get_name [get_property $path_end endpoint_clock]]] "\t"]
  }
  close $channel
}
write_paths $out.hold.tsv min 10
write_paths $out.setup.tsv max 30
puts [format "review: %s %s setup WNS %s ps, hold WNS %s ps" $corner $mode [ps [sta::worst_slack -max]] [ps [sta::worst_slack -min]]]

# PORTS: worst slack from each input and to each output
set ports [open $out.ports.tsv w]
puts $ports "port\tdirection\tsetup_ps\thold_ps"
foreach port [get_ports *] {
  set direction [get_property $port direction]
  puts $ports [join [list [get_full_name $port] $direction [ps [get_property $port slack_max]] [ps [get_property $port slack_min]]] "\t"]
}
close $ports
puts "review: $corner $mode done"
