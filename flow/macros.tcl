# MACRO PLACEMENT
# Every fakeram has all its pins on the west edge of its R0 view (M4), so the
# orientation chooses which side the pins face. Macros never turn by 90 degrees.
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set core_mid_y [expr {$margin + $core_height / 2.0}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# The router reaches a fakeram pin only on an M4 track. Tracks and rows fall
# in step every eight rows, so the macro moves by up to four rows, inward
# first, until its pins lie on tracks.
proc pins_on_tracks {inst} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $origin) % $step != 0} {
      return 0
    }
  }
  return 1
}

proc place_sram {name x y orientation} {
  set x [snap [expr {$x - $::margin}] $::site_width]
  set y [snap [expr {$y - $::margin}] $::row_height]
  set inst [[ord::get_db_block] findInst $name]
  set height [micron [[$inst getMaster] getHeight]]
  set inward [expr {$y + $height / 2.0 < $::core_height / 2.0 ? 1 : -1}]
  foreach rows {0 1 -1 2 -2 3 -3 4 -4} {
    set shifted [expr {$y + $inward * $rows * $::row_height}]
    if {$shifted < -1e-6 || $shifted + $height > $::core_height + 1e-6} {
      continue
    }
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list [expr {$x + $::margin}] [expr {$shifted + $::margin}]] \
      -orientation $orientation -exact
    if {[pins_on_tracks $inst]} {
      $inst setPlacementStatus FIRM
      return
    }
  }
  puts "flow: ERROR no row puts the pins of $name on M4 tracks"
  exit 1
}

# Track SRAMs in the north-west and south-west corners, pins facing east to the
# ingest logic. Each draws about 4 mW on 68 um2, and the chip feeds the grid
# only at the north and south edges, so they stand next to the feed. The track
# pins lie between them, in the middle of the west edge.
place_sram [lindex $track_srams 0] $core_lx [expr {$core_uy - $track_height}] MY
place_sram [lindex $track_srams 1] $core_lx $core_ly MY

# Lookup SRAMs at the south edge of each station slice: A at the west end with
# pins east, B at the east end with pins west. Read data pins are at the top.
set station_slice [expr {($zone_hi(stations) - $zone_lo(stations)) / 4.0}]
for {set station 0} {$station < 4} {incr station} {
  set slice_lo [expr {$zone_lo(stations) + $station * $station_slice}]
  set slice_lo_x($station) $slice_lo
  set slice_hi_x($station) [expr {$slice_lo + $station_slice}]
  place_sram [lindex $lookup_srams [expr {2 * $station}]] [expr {$slice_lo + $macro(halo)}] $core_ly R180
  place_sram [lindex $lookup_srams [expr {2 * $station + 1}]] \
    [expr {$slice_lo + $station_slice - $macro(halo) - $lookup_width}] $core_ly MX
}

# Weight SRAMs in two rows, even columns and the output column north, odd
# columns south, each row spread evenly over the array zone. Read data pins are
# at the end nearest the grid.
set north_row {}
set south_row {}
set column 0
foreach name [concat $hidden_srams [list $output_sram]] {
  if {$column % 2 == 0} {
    lappend north_row $name
  } else {
    lappend south_row $name
  }
  incr column
}
set array_width [expr {$zone_hi(array) - $zone_lo(array)}]
set south_x {}
foreach row {north south} {
  set names [set ${row}_row]
  set pitch [expr {$array_width / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$zone_lo(array) + ($index + 0.5) * $pitch - $weight_width / 2.0}]
    if {$row eq "north"} {
      place_sram $name $x [expr {$core_uy - $weight_height}] R0
    } else {
      place_sram $name $x $core_ly MX
      lappend south_x $x
    }
    incr index
  }
}

# CHANNELS
# The placer would fill a narrow channel between two macros, and its mouth then
# overflows in routing, so each such channel gets a soft blockage. A gap that
# a pin edge faces stays open for the hold buffers.
set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    lappend placed_macros [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]] \
      $pins_east]
  }
}
set channels 0
foreach first $placed_macros {
  lassign $first ax0 ay0 ax1 ay1 a_pins_east
  foreach second $placed_macros {
    lassign $second bx0 by0 bx1 by1 b_pins_east
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$bx0 > $ax1 && $bx0 - $ax1 < $macro(channel) && $y1 > $y0 && !$a_pins_east && $b_pins_east} {
      create_blockage -region [list $ax1 $y0 $bx0 $y1] -soft
      incr channels
    }
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    if {$by0 > $ay1 && $by0 - $ay1 < $macro(channel) && $x1 > $x0} {
      create_blockage -region [list $x0 $ay1 $x1 $by0] -soft
      incr channels
    }
  }
}
puts "flow: [llength $placed_macros] macros placed, $channels channels blocked"
