# Worst paths of some groups at one corner and mode: the clock crossings,
# the resets, the SRAM inputs and outputs, and the clock gate enables of the
# copies against those of their gates. Same environment as timing.tcl.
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

proc worst {label delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "review: $::corner $::mode $label ($delay): no path"
    return
  }
  set path [lindex $paths 0]
  puts [format "review: %s %s %s (%s): slack %.2f ps, %s -> %s" $::corner $::mode $label $delay [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# CROSSINGS
worst "hclk to core_clk" max -from [get_clocks hclk] -to [get_clocks core_clk]
worst "core_clk to hclk" max -from [get_clocks core_clk] -to [get_clocks hclk]
report_checks -path_delay max -from [get_clocks hclk] -to [get_clocks core_clk] -format full_clock_expanded -digits 2
report_checks -path_delay max -from [get_clocks core_clk] -to [get_clocks hclk] -format full_clock_expanded -digits 2

# RESETS
worst "from core_rst_n" max -from [get_ports core_rst_n]
worst "from hresetn" max -from [get_ports hresetn]
worst "from hresetn" min -from [get_ports hresetn]
set stage [get_cells -quiet {u_core_reset.stage[1]$_DFF_PN0_}]
if {[llength $stage]} {
  worst "from the core reset synchronizer" max -from $stage
  worst "from the core reset synchronizer" min -from $stage
}
report_checks -path_delay max -from [get_ports core_rst_n] -format full_clock_expanded -digits 2

# SRAMS
set srams [get_cells -quiet -filter "is_macro == 1" *]
if {[llength $srams] == 0} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [get_cells [$inst getName]] }
  }
}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
worst "into SRAM inputs" max -to $sram_inputs
worst "into SRAM inputs" min -to $sram_inputs
worst "from SRAM outputs" max -from [get_pins -of_objects $srams -filter "name == clk"]
worst "from SRAM outputs" min -from [get_pins -of_objects $srams -filter "name == clk"]
report_checks -path_delay min -to $sram_inputs -format full_clock_expanded -digits 2
report_checks -path_delay max -from [get_pins -of_objects $srams -filter "name == clk"] -format full_clock_expanded -digits 2

# CLOCK GATE ENABLES
set gates [get_cells -quiet *u_icg*]
set copies [get_cells -quiet *u_icg_c*]
set ena_gates [get_pins -of_objects $gates -filter "name == ENA"]
set ena_copies [get_pins -of_objects $copies -filter "name == ENA"]
worst "into gate and copy enables" max -to $ena_gates
worst "into copy enables" max -to $ena_copies
worst "into gate and copy enables" min -to $ena_gates
worst "into copy enables" min -to $ena_copies
report_checks -path_delay max -to $ena_copies -format full_clock_expanded -digits 2
puts "review: $corner $mode paths done"
