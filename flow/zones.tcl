# MACRO ROLES
# Macros are told apart by their cell. Names sort in the order of the RTL's
# indexes: station by station (lookup A before B), hidden column by column.
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set track_srams  [macros_of $block fakeram_32x46]
set lookup_srams [macros_of $block fakeram7_256x32]
set weight_srams [macros_of $block fakeram7_128x64]

# The output layer's SRAM is the one inside the output unit, else the last by name.
set output_sram [lsearch -inline -glob $weight_srams {*output*}]
if {$output_sram eq ""} {
  set output_sram [lindex $weight_srams end]
}
set hidden_srams [lsearch -all -inline -not -exact $weight_srams $output_sram]

if {[llength $track_srams] != 2 || [llength $lookup_srams] != 8 || [llength $hidden_srams] != $::env(HIDDEN)} {
  puts "flow: ERROR macros found: [llength $track_srams] track, [llength $lookup_srams] lookup,\
    [llength $hidden_srams] hidden weight SRAMs for HIDDEN = $::env(HIDDEN)"
  exit 1
}

proc macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  return [list [micron [$master getWidth]] [micron [$master getHeight]]]
}

lassign [macro_size $block [lindex $track_srams 0]] track_width track_height
lassign [macro_size $block [lindex $lookup_srams 0]] lookup_width lookup_height
lassign [macro_size $block $output_sram] weight_width weight_height

set macro_area(west)     [expr {2 * $track_width * $track_height}]
set macro_area(stations) [expr {8 * $lookup_width * $lookup_height}]
set macro_area(array)    [expr {[llength $weight_srams] * $weight_width * $weight_height}]
set macro_area(east)     0.0

# LEAST ZONE WIDTHS
# A station slice holds its two lookup SRAMs with their pin edges facing each
# other across the rows kept for hold buffers.
set weight_north [expr {([llength $weight_srams] + 1) / 2}]
set least_width(west)     [expr {$track_width + $macro(halo) + $macro(pin_rows)}]
set station_width         [expr {2 * $lookup_width + 4 * $macro(halo) + 2 * $macro(pin_rows)}]
set least_width(stations) [expr {4 * $station_width}]
set least_width(array)    [expr {$weight_north * ($weight_width + 2 * $macro(halo) + $macro(pin_rows))}]
set least_width(east)     $floorplan(min_width,east)
