# Registers on port paths and their clock arrival against the mean register
# arrival of their clock, as the port budgets count it. Same environment as
# timing.tcl; writes REVIEW_OUT.port_registers.tsv.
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

set mean(core_clk) [mean_clock_arrival core_clk]
set mean(hclk) [mean_clock_arrival hclk]
set table [open $out.port_registers.tsv w]
puts $table "port\tdirection\tregister\tclock\tlate_ps\tearly_ps\toffset_ps"
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in {core_clk hclk scan_en test_mode core_rst_n VDD VSS}} continue
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach path_end $paths {
      set code [catch {
      if {$direction eq "input"} {
        set pin [get_property $path_end endpoint]
        set clock [get_name [get_property $path_end endpoint_clock]]
        if {[llength [get_cells -quiet -of_objects $pin]] == 0} {
          puts "review: $name ends at port [get_full_name $pin]"
          continue
        }
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
      } else {
        set clock_pin [get_property $path_end startpoint]
        set clock [get_name [get_property $path_end startpoint_clock]]
        if {[llength [get_cells -quiet -of_objects $clock_pin]] == 0} {
          puts "review: $name starts at port [get_full_name $clock_pin]"
          continue
        }
        if {[get_property $clock_pin direction] ne "input"} {
          set clock_pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "name == CLK"]
        }
      }
      if {[llength $clock_pin] != 1} {
        puts "review: $name $direction path with [llength $clock_pin] clock pins at [get_full_name [get_property $path_end endpoint]]"
        continue
      }
      set late [get_property $clock_pin arrival_max_rise]
      set early [get_property $clock_pin arrival_min_rise]
      puts $table [join [list $name $direction [get_full_name $clock_pin] $clock [format %.2f $late] [format %.2f $early] \
        [format %.2f [expr {($late + $early) / 2 - $mean($clock)}]]] "\t"]
      } message]
      if {$code == 1} {
        puts "review: $name $direction path not read: $message"
      }
    }
  }
}
close $table
puts [format "review: %s %s mean register arrival core_clk %.2f ps, hclk %.2f ps" $corner $mode $mean(core_clk) $mean(hclk)]
