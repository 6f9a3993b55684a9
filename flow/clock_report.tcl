source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage clock_report
set ::clock_tree_built 1

# CLOCK NETWORK AND HOLD PATHS OF ONE LAYOUT, AT ONE CORNER, IN ONE MODE
# Written for flow/clock_study.py, which classes the hold paths by where their
# launch and capture clock paths part, and gives skew and insertion delay.
#   CLOCK_DB      database without .odb
#   CLOCK_CORNER  slow, typical or fast; the only corner loaded, as sign-off times it
#   CLOCK_SDC     the mode's constraints
#   CLOCK_SPEF    extracted parasitics; without it, placement estimates with the
#                 clock wires on the tree's layer, as the tree stage sees them
#   CLOCK_OUT     prefix of the two tables written
#   CLOCK_HOLD    hold slack below which an endpoint is listed (ps); none: no list
#   CLOCK_ENDS    or a table of endpoints (instance and pin, as buffer_census.py
#                 writes the ends of hold chains), each listed with its worst path
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
file mkdir [file dirname $out]
foreach lib $::env([dict get {slow FLOW_LIBS typical FLOW_LIBS_TYPICAL fast FLOW_LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB).odb
read_constraints
set_routing_layers -signal $routing(signal) -clock $routing(clock)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics extracted
} else {
  set_wire_rc -clock -layer $cts(wire_layer)
  estimate_parasitics -placement
  set parasitics estimated
}
read_sdc $::env(CLOCK_SDC)
set block [ord::get_db_block]

# CLOCK NETWORK
# From each clock port through buffers, inverters and clock gates to the
# register and SRAM clock pins. One row for each cell of the network: its
# parent (the cell that drives its clock input, or the port), the arrival at
# its clock input and, for a buffer or gate, at its output, late and early.
proc pin_arrivals {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [list [format %.2f $late] [format %.2f $early]]
}

set nodes [open $out.nodes.tsv w]
puts $nodes "clock\tinstance\tmaster\tkind\tparent\tx_um\ty_um\tin_late_ps\tin_early_ps\tout_late_ps\tout_early_ps"
set counts {}
foreach port {core_clk hclk} {
  set bterm [$block findBTerm $port]
  set queue [list [list [$bterm getNet] $port]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        set kind sram
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin_name eq "CLK"} {
        set kind register
      } elseif {[regexp {^ICG} $master] && $pin_name eq "CLK"} {
        set kind gate
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set kind buffer
      } else {
        # A clock net may also feed logic, such as a scan mux: not part of the tree
        continue
      }
      lassign [$inst getLocation] x y
      lassign [pin_arrivals $iterm] in_late in_early
      set out_late ""
      set out_early ""
      if {$kind eq "buffer" || $kind eq "gate"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lassign [pin_arrivals $output] out_late out_early
            lappend queue [list [$output getNet] [$inst getName]]
          }
        }
      }
      puts $nodes [join [list $port [$inst getName] $master $kind $parent [format %.2f [micron $x]] [format %.2f [micron $y]] \
        $in_late $in_early $out_late $out_early] "\t"]
      dict incr counts "$port $kind"
    }
  }
}
close $nodes
foreach key [lsort [dict keys $counts]] {
  puts "flow: clock_report $corner $key [dict get $counts $key]"
}

# HOLD PATHS
# Every endpoint with hold slack below the bound, or every endpoint of a list,
# with its worst hold path.
proc write_path {channel path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  puts $channel [join [list $start $end [format %.2f $slack] [get_name $launch] [get_name $capture]] "\t"]
}
set listed 0
if {[info exists ::env(CLOCK_HOLD)] && $::env(CLOCK_HOLD) ne ""} {
  set paths [open $out.hold.tsv w]
  puts $paths "startpoint\tendpoint\tslack_ps\tlaunch_clock\tcapture_clock"
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $::env(CLOCK_HOLD) -sort_by_slack] {
    write_path $paths $path_end
    incr listed
  }
  close $paths
  puts "flow: clock_report $corner $listed hold endpoints below $::env(CLOCK_HOLD) ps"
} elseif {[info exists ::env(CLOCK_ENDS)] && $::env(CLOCK_ENDS) ne ""} {
  set paths [open $out.hold.tsv w]
  puts $paths "startpoint\tendpoint\tslack_ps\tlaunch_clock\tcapture_clock"
  set channel [open $::env(CLOCK_ENDS)]
  gets $channel
  set missing 0
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] instance pin
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      incr missing
      continue
    }
    set sta_pin [sta::db_to_sta_pin [$inst findITerm $pin]]
    foreach path_end [find_timing_paths -path_delay min -to $sta_pin -group_path_count 1 -endpoint_path_count 1] {
      write_path $paths $path_end
      incr listed
    }
  }
  close $channel
  close $paths
  if {$missing > 0} {
    puts "flow: ERROR clock_report $missing endpoints of $::env(CLOCK_ENDS) are not in the layout"
    exit 1
  }
  puts "flow: clock_report $corner $listed endpoints of [file tail $::env(CLOCK_ENDS)] listed with their worst hold path"
}
puts "flow: clock_report $corner [file tail $::env(CLOCK_SDC)] on $parasitics parasitics into $out"
