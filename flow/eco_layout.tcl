source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage eco_layout
set ::clock_tree_built 1
run_hook $::env(FLOW_ECO_HOOK)
set stage $::env(ECO_STAGE)
set out $::env(ECO_BUILD)

# SPLICED LAYOUT
read_libraries
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $out/${stage}_spliced.def
read_constraints
set block [ord::get_db_block]

# REPAIR ON THE WHOLE LAYOUT
# The scratch session saw the held wires as special wires, and left line-end
# spacing to them unmet where a new wire enters a pin beside them. The router
# mends that here with every wire loaded; the comparison with the base
# layout then shows that nothing above M4 moved.
repair_spliced_layout $out/reports/${stage}_repair_drc.rpt $routing(top)
puts "flow: eco_layout router violations after the repair [drt::detailed_route_num_drvs]"
write_def $out/$stage.def

# RULES AND ANTENNAS ON THE WHOLE LAYOUT
set violations [count_route_violations $out/reports/${stage}_drc.rpt $routing(top)]
puts "flow: eco_layout router violations $violations"
set antennas [check_antennas]
puts "flow: eco_layout antenna violations $antennas"

set wire_after 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_after [$wire getLength]
  }
}
puts [format "flow: eco_layout wire of the changed layout %.3f um" [micron $wire_after]]

write_verilog -remove_cells {TAPCELL* FILLER*} $out/$stage.v
write_db $out/$stage.odb

# PARASITICS FOR THE HAND-OFF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
if {$violations > 0 || $antennas > 0} {
  puts "flow: eco_layout FAIL"
  exit 1
}
