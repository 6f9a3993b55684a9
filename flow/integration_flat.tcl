source [file join [file dirname [info script]] port_groups.tcl]

set corner $::env(INTEGRATION_CORNER)
set mode $::env(INTEGRATION_MODE)
set out $::env(INTEGRATION_OUT)

# ROUTED BLOCK, ONE CORNER
# Kit cells and SRAMs of the corner, the block's netlist and its parasitics
foreach lib $::env([dict get {slow FLOW_LIBS typical FLOW_LIBS_TYPICAL fast FLOW_LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(BLOCK_SPEF)

# The committed constraints of the mode, with the port budgets resolved
# against this layout's clock tree at this corner, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(INTEGRATION_SDC)

report_parasitic_annotation
write_port_slacks $out/${corner}_${mode}_flat.tsv $corner $mode flat

# CLOCK ARRIVAL
# Register and SRAM clock pins of each clock, midway between early and late
# as sign-off counts it, with the early and late means that the chip needs
# to place the port budgets. Arrivals count from the clock's source, so they
# hold the delay of the driver at the port.
if {$mode eq "func"} {
  set channel [open $out/${corner}_clocks.tsv w]
  puts $channel "corner\tclock\tsinks\tcount\tmean_ps\tmin_ps\tmax_ps\tearly_mean_ps\tlate_mean_ps"
  foreach clock {core_clk hclk} {
    # The first cell inside the block, behind the specification's driver
    set root [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] 0]
    set pin_early [get_property $root arrival_min_rise]
    set pin_late [get_property $root arrival_max_rise]
    set middle [format %.2f [expr {($pin_early + $pin_late) / 2.0}]]
    puts $channel [join [list $corner $clock root 1 $middle $middle $middle \
      [format %.2f $pin_early] [format %.2f $pin_late]] "\t"]

    foreach kind {registers srams} {
      set arrivals {}
      set early 0.0
      set late 0.0
      foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set macro [expr {[get_property [get_property $pin instance] ref_name] in $::env(INTEGRATION_MACROS)}]
        if {$macro != ($kind eq "srams")} {
          continue
        }
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late [get_property $pin arrival_max_rise]
        lappend arrivals [expr {($pin_early + $pin_late) / 2.0}]
        set early [expr {$early + $pin_early}]
        set late [expr {$late + $pin_late}]
      }
      set count [llength $arrivals]
      if {$count == 0} {
        puts $channel [join [list $corner $clock $kind 0 - - - - -] "\t"]
        continue
      }
      puts $channel [join [list $corner $clock $kind $count \
        [format %.2f [expr {[tcl::mathop::+ {*}$arrivals] / $count}]] \
        [format %.2f [tcl::mathfunc::min {*}$arrivals]] [format %.2f [tcl::mathfunc::max {*}$arrivals]] \
        [format %.2f [expr {$early / $count}]] [format %.2f [expr {$late / $count}]]] "\t"]
    }
  }
  close $channel
}
