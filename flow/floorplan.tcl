source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage floorplan

# NETLIST
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_constraints

# CELL AND MACRO AREA BY ZONE
set block [ord::get_db_block]
foreach zone $floorplan(zones) {
  set cell_area($zone) 0.0
  set macro_area($zone) 0.0
}
set unmatched_area 0.0
set total_cell_area 0.0
set total_macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # A flop counts at the size of the scan flop that replaces it
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  }
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set total_macro_area [expr {$total_macro_area + $area}]
    continue
  }
  set total_cell_area [expr {$total_cell_area + $area}]
  set name [$inst getName]
  set found 0
  foreach zone $floorplan(zones) {
    foreach pattern $floorplan(units,$zone) {
      if {[string match $pattern $name]} {
        set cell_area($zone) [expr {$cell_area($zone) + $area}]
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    set unmatched_area [expr {$unmatched_area + $area}]
  }
}

# Glue logic of the top is shared out in proportion
set matched_area [expr {$total_cell_area - $unmatched_area}]
if {$matched_area < 0.5 * $total_cell_area} {
  puts "flow: ERROR only [format %.0f $matched_area] of [format %.0f $total_cell_area] um2 of cells lie in known units"
  exit 1
}
foreach zone $floorplan(zones) {
  set share [expr {$cell_area($zone) / $matched_area}]
  set cell_area($zone) [expr {$cell_area($zone) + $share * $unmatched_area}]
}

# OUTLINE
# The die is 4:1. The core inside it is sized so that cells and macros fill
# the utilization target.
set margin $floorplan(core_margin)
set aspect $floorplan(aspect)
set core_target [expr {($total_cell_area + $total_macro_area) / $floorplan(utilization)}]
set die_height [expr {((2.0 * $aspect + 2.0) * $margin + sqrt(pow((2.0 * $aspect + 2.0) * $margin, 2) \
  - 4.0 * $aspect * (4.0 * $margin * $margin - $core_target))) / (2.0 * $aspect)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $floorplan(site)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [micron [$site getHeight]]
set site_width [micron [$site getWidth]]
set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set sites [expr {round(($aspect * $die_height - 2.0 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]

# At the frozen width the outline is the specification's fixed numbers, not
# the synthesized area of the day. What the area would give is only reported.
if {$::env(HIDDEN) == $floorplan(frozen_hidden)} {
  puts [format "flow: outline from the synthesized area would be %.3f x %.3f um" $die_width $die_height]
  lassign $floorplan(frozen_die) die_width die_height
  lassign $floorplan(frozen_core) core_width core_height
  set rows [expr {round($core_height / $row_height)}]
  set sites [expr {round($core_width / $site_width)}]
  if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6 \
      || abs($die_width - $core_width - 2.0 * $margin) > 1e-6 || abs($die_height - $core_height - 2.0 * $margin) > 1e-6} {
    puts "flow: ERROR the frozen outline is not whole rows and sites inside the core margin"
    exit 1
  }
  puts [format "flow: outline frozen at %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
}

initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal $routing(signal) -clock $routing(clock)

set utilization [expr {100.0 * ($total_cell_area + $total_macro_area) / ($core_width * $core_height)}]
puts [format "flow: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $total_cell_area $total_macro_area $utilization]

# ZONE WIDTHS
# Each zone gets the width that its cells and macros fill at the target
# utilization, but never less than its macros need. A zone held at its least
# width gives up its share to the others.
source [file join [file dirname [info script]] zones.tcl]
foreach zone $floorplan(zones) {
  set zone_area($zone) [expr {$cell_area($zone) + $macro_area($zone)}]
}
set free_zones $floorplan(zones)
set free_width $core_width
set changed 1
while {$changed} {
  set changed 0
  set free_area 0.0
  foreach zone $free_zones {
    set free_area [expr {$free_area + $zone_area($zone)}]
  }
  foreach zone $free_zones {
    set width($zone) [expr {$free_width * $zone_area($zone) / $free_area}]
  }
  foreach zone $free_zones {
    if {$width($zone) < $least_width($zone)} {
      set width($zone) $least_width($zone)
      set free_zones [lsearch -all -inline -not -exact $free_zones $zone]
      set free_width [expr {$free_width - $least_width($zone)}]
      set changed 1
    }
  }
}

set x [expr {$margin}]
set zone_file [open $build/2_floorplan.zones.tsv w]
puts $zone_file "zone\tx_lo\tx_hi\tcell_area\tmacro_area\tleast_width"
foreach zone $floorplan(zones) {
  set zone_lo($zone) [expr {round($x / $site_width) * $site_width}]
  set x [expr {$x + $width($zone)}]
  set zone_hi($zone) [expr {round($x / $site_width) * $site_width}]
  puts $zone_file [format "%s\t%.3f\t%.3f\t%.1f\t%.1f\t%.2f" $zone $zone_lo($zone) $zone_hi($zone) \
    $cell_area($zone) $macro_area($zone) $least_width($zone)]
  puts [format "flow: zone %-8s x %7.2f to %7.2f um (%6.2f wide, least %6.2f), cells %7.1f um2, macros %7.1f um2" \
    $zone $zone_lo($zone) $zone_hi($zone) [expr {$zone_hi($zone) - $zone_lo($zone)}] $least_width($zone) \
    $cell_area($zone) $macro_area($zone)]
}
close $zone_file

# MACROS, PINS, SCAN SWAP
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
run_hook $::env(FLOW_SCAN_SWAP)

# TAPS AND POWER GRID
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro(halo) -halo_width_y $macro(halo)
source [file join [file dirname [info script]] pdn.tcl]

save_stage 2_floorplan
