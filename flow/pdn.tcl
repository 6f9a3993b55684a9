# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 straps down to them, M6 straps across,
# and M7 straps that run out to the north and south edges, where the block's
# supply pins are. M6 is the horizontal layer that the long buses need, so
# its straps are as narrow and sparse as the drop limit allows.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing 0.072 -pitch $pdn(m5_pitch) -offset 0.3
# An M6 pair crosses the middle of the south track SRAM, and of the north one.
# At HIDDEN 6 the north one's centre stands three strap pitches higher once its
# pins are on tracks. Where it does not (the taller core of HIDDEN 8), the
# pitch is the nearest that puts a whole number of pitches between the two
# centres, so that neither SRAM is left to feed through M5 alone.
set track_box [[$block findInst [lindex $track_srams 1]] getBBox]
set track_centre_y [expr {([micron [$track_box yMin]] + [micron [$track_box yMax]]) / 2.0}]
set north_box [[$block findInst [lindex $track_srams 0]] getBBox]
set north_centre_y [expr {([micron [$north_box yMin]] + [micron [$north_box yMax]]) / 2.0}]
set m6_pitch $pdn(m6_pitch)
set track_gap [expr {abs($north_centre_y - $track_centre_y)}]
set track_pitches [expr {max(1, round($track_gap / $pdn(m6_pitch)))}]
if {abs($track_gap - $track_pitches * $pdn(m6_pitch)) > 0.001} {
  set m6_pitch [format %.3f [expr {$track_gap / $track_pitches}]]
}
puts [format "flow: M6 strap pitch %s um, %d pitches between the track SRAM centres %.3f um apart" \
  $m6_pitch $track_pitches $track_gap]
set m6_pair [expr {2 * $pdn(m6_width) + 0.096}]
set m6_offset [expr {fmod($track_centre_y - $margin - $m6_pair / 2.0, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing 0.096 -pitch $m6_pitch \
  -offset [format %.3f $m6_offset]
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing 0.096 -pitch $pdn(m7_pitch) -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated via arrays between M6 and M7 stand closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM GRID
# The macros' own rails are M4: the M5 straps of the core grid cross them.
define_pdn_grid -name srams -macro -default -voltage_domains CORE -halo $macro(halo)
add_pdn_connect -grid srams -layers {M4 M5}

pdngen -dont_add_pins
global_connect

# SUPPLY PINS
# Without M8 and M9 the chip can reach the M7 straps only at the block's
# north and south edges, so the pins stand there alone. A pin along a whole
# strap would let the drop analysis feed the strap over its full length.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set pin_depth [dbu $pdn(pin_depth)]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set supply_pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7 || [$box isVia]} {
        continue
      }
      foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + $pin_depth}] \
                            [expr {[$die yMax] - $pin_depth}] [$die yMax]] {
        if {[$box yMin] > $y0 || [$box yMax] < $y1} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m7 [$box xMin] $y0 [$box xMax] $y1
        $pin setPlacementStatus FIRM
        incr supply_pins
      }
    }
  }
  puts "flow: $net_name has $supply_pins supply pins at the ends of its M7 straps"
}
