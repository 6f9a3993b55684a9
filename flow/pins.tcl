# PIN PLACEMENT
# Release 2.0 keeps the pins of release 1.2: each signal pin is placed with
# the layer, centre and size that the table written from that layout gives
# (flow/pin_table.py). Without a table the pins are placed by the rules below.
if {$pins(table) ne ""} {
  set channel [open $pins(table)]
  set placed 0
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    lassign [split $line "\t"] pin_name pin_layer pin_x pin_y pin_width pin_height
    place_pin -pin_name $pin_name -layer $pin_layer -location [list $pin_x $pin_y] -pin_size [list $pin_width $pin_height]
    incr placed
  }
  close $channel
  set ports [llength [get_ports *]]
  set supplies 2
  if {$placed != $ports - $supplies && $placed != $ports} {
    puts "flow: ERROR the pin table places $placed pins, the design has $ports ports"
    exit 1
  }
  puts "flow: $placed pins placed from [file tail $pins(table)]"
  return
}
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Tracks in the middle of the west edge, between the two track SRAMs
set band_lo [expr {$core_mid_y - $pins(west_band) / 2.0}]
set band_hi [expr {$core_mid_y + $pins(west_band) / 2.0}]
set_io_pin_constraint -pin_names [port_names $pins(west)] -region left:$band_lo-$band_hi

# Stubs on the north edge, each station above its own slice
for {set station 0} {$station < 4} {incr station} {
  set lo [expr {$slice_lo_x($station) + 1.0}]
  set hi [expr {$slice_hi_x($station) - 1.0}]
  set_io_pin_constraint -pin_names [port_names "stub${station}_*"] -region top:$lo-$hi
}

# Candidates on the south edge under the east zone
set_io_pin_constraint -pin_names [port_names {cand_*}] \
  -region bottom:[expr {$zone_lo(east) + 1.0}]-[expr {$zone_hi(east) - 1.0}]

# Core clock and reset in the middle of the south edge, in the gap of the
# south macro row nearest to the centre
set gaps {}
set previous $zone_lo(array)
foreach x [lsort -real $south_x] {
  lappend gaps [expr {($previous + $x) / 2.0}]
  set previous [expr {$x + $weight_width}]
}
lappend gaps [expr {($previous + $zone_hi(array)) / 2.0}]
set centre [expr {$die_width / 2.0}]
set clock_x [lindex [lsort -real -command {apply {{a b} {
  expr {abs($a - $::centre) < abs($b - $::centre) ? -1 : 1}
}}} $gaps] 0]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] \
  -region bottom:[expr {$clock_x - 1.5}]-[expr {$clock_x + 1.5}]

# Fabric, clock, reset and test ports on the east edge
set_io_pin_constraint -pin_names [port_names $pins(east)] -region right:*

place_pins -hor_layers $pins(hor_layer) -ver_layers $pins(ver_layer) -corner_avoidance 2.0 \
  -min_distance 2 -min_distance_in_tracks
