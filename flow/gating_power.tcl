# GATING STUDY SESSION
# Reads the layout, parasitics, port loads and workload activity of a run of
# sign-off's power check (GP_RUN) with the typical libraries (GP_LIBS), and
# writes the power of every clock network cell and register (GP_OUT) as
# simulated, with its clock pins switching in every cycle, and with a still
# clock pin.

foreach lib $::env(GP_LIBS) { read_liberty $lib }
read_db $::env(GP_RUN)/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GP_RUN)/parasitics/TT.spef] 1]
read_spef $::env(GP_RUN)/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(GP_RUN)/power/ports.sdc
namespace eval ::so {}
source $::env(GP_RUN)/activity/activity.tcl

set clock_activity $::so::activity(core_clk)
set hclk_activity $::so::activity(hclk)
set scene [sta::cmd_scene]

proc total {inst} {
  set p [sta::instance_power $inst $::scene]
  return [lindex $p 3]
}

# The clock network: from each clock port through buffers, inverters and the
# gates' clock pins, down to the clock pins of registers and macros.
set kind_of [dict create]
set pins_of [dict create]
set clock_of [dict create]
foreach {port clock} {core_clk core_clk hclk hclk} {
  set queue [list [get_nets $port]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [$pin instance]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL"} continue
      set name [string map {\\ {}} [get_full_name $inst]]
      set ref [get_property $inst ref_name]
      dict set clock_of $name $clock
      if {[string match ICG* $ref]} {
        if {[get_property [$pin liberty_port] name] ne "CLK"} continue
        dict set kind_of $name gate
        lappend queue [get_net -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        dict set kind_of $name network
        dict lappend pins_of $name $pin
        set outpin [get_pins -of_objects $inst -filter "direction == output"]
        dict lappend pins_of $name $outpin
        lappend queue [get_net -of_objects $outpin]
      } elseif {[get_property [$pin liberty_port] is_register_clock]} {
        dict set kind_of $name register
        dict lappend pins_of $name $pin
      } else {
        dict set kind_of $name other
      }
    }
  }
}

# Three passes: as simulated; every clock pin of the network and the registers
# driven every cycle; the registers' clock pins still. A cell's power depends
# only on its own pins' activity, so each pass sets all pins at once.
proc pass {} {
  set result [dict create]
  dict for {name kind} $::kind_of {
    dict set result $name [total [get_cells $name]]
  }
  return $result
}
set actual [pass]
dict for {name kind} $kind_of {
  if {$kind ne "network" && $kind ne "register"} continue
  set act [expr {[dict get $clock_of $name] eq "hclk" ? $hclk_activity : $clock_activity}]
  foreach pin [dict get $pins_of $name] { sta::set_power_pin_activity $pin {*}$act }
}
set full [pass]
dict for {name kind} $kind_of {
  if {$kind ne "register"} continue
  foreach pin [dict get $pins_of $name] { sta::set_power_pin_activity $pin 0 0 }
}
set still [pass]

set out [open $::env(GP_OUT) w]
puts $out "instance\tcell\tkind\tclock\tdriver\tactual_w\tfull_w\tstill_w"
set count 0
dict for {name kind} $kind_of {
  set inst [get_cells $name]
  set ref [get_property $inst ref_name]
  set clock [dict get $clock_of $name]
  # the cell that drives this cell's clock pin
  set driver ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ne "input"} continue
    set lp [$pin liberty_port]
    if {$lp eq "NULL"} continue
    if {$kind eq "gate" && [get_property $lp name] ne "CLK"} continue
    if {$kind eq "register" && ![get_property $lp is_register_clock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach d [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [string map {\\ {}} [get_full_name [$d instance]]]
    }
    if {$driver eq ""} { set driver [get_full_name $net] }
    break
  }
  set row [list $name $ref $kind $clock $driver [dict get $actual $name]]
  if {$kind eq "gate" || $kind eq "other"} {
    lappend row [dict get $actual $name] [dict get $actual $name]
  } else {
    lappend row [dict get $full $name] [dict get $still $name]
  }
  puts $out [join $row \t]
  incr count
}
close $out
puts "flow: gating_power instances $count"
