source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

set corner $::env(INTEGRATION_CORNER)
set mode $::env(INTEGRATION_MODE)
set out $::env(INTEGRATION_OUT)
set views $::env(INTEGRATION_VIEWS)

# VIEWS
# The trimmed technology, the kit's cells and the block's abstract, the
# kit's cell Liberty of one corner and the block's model of the same corner
foreach lef $::env(INTEGRATION_LEFS) {
  read_lef $lef
}
read_lef $views/$::env(DESIGN).lef
foreach lib $::env([dict get {slow FLOW_LIBS typical FLOW_LIBS_TYPICAL fast FLOW_LIBS_FAST} $corner]) {
  if {[file rootname [file tail $lib]] ni $::env(INTEGRATION_MACROS)} {
    read_liberty $lib
  }
}
read_liberty $::env(INTEGRATION_MODEL)
read_verilog $::env(INTEGRATION_TOP)
link_design chip_slice

# FLOORPLAN
# The block stands with its origin on a multiple of 2.16 um in y and 0.432 um
# in x, where rows, sites and the M4 and M5 tracks fall in step, so that its
# east and west M4 pins and its north and south M5 pins lie on tracks.
set margin 4.32
set master [[ord::get_db] findMaster $::env(DESIGN)]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set core_width [expr {ceil($width / 0.216) * 0.216}]
set core_height [expr {ceil($height / 0.54) * 0.54}]
initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM)/make_tracks.tcl
place_inst -name u_tmc -location [list $margin $margin] -status FIXED
check_placement

# Every pin of the block must have an access point on its layer.
pin_access

# SUPPLY
add_global_connection -net VDD -inst_pattern u_tmc -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_tmc -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  set terms [[[ord::get_db_block] findInst u_tmc] findITerm $net]
  puts [format "integration: %s pins of u_tmc on net %s" $net [[$terms getNet] getName]]
}

# PORT TIMING
read_sdc $::env(INTEGRATION_SDC)
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2
write_port_slacks $out/${corner}_${mode}_model.tsv $corner $mode model
puts "integration: $corner $mode timed with $::env(INTEGRATION_MODEL)"
