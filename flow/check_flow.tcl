source [file join [file dirname [info script]] setup.tcl]
set stage $::env(CHECK_STAGE)
set ::flow_stage check
load_stage $stage

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "flow: FAIL $message"
}

# TIMING CONSTRAINTS
# Constraints that match nothing are found in this session's log by make.
if {![check_setup -unconstrained_endpoints -verbose]} {
  fail "unconstrained endpoints (listed above)"
}

# MACROS
set zones [dict create]
set channel [open $build/2_floorplan.zones.tsv r]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] zone lo hi
  dict set zones $zone [list $lo $hi]
}
close $channel
set macro_zone [dict create fakeram_32x46 west fakeram7_256x32 stations fakeram7_128x64 array]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [micron [$core xMin]]
set core_ly [micron [$core yMin]]
set core_ux [micron [$core xMax]]
set core_uy [micron [$core yMax]]
set row [lindex [$block getRows] 0]
set site_width [micron [[$row getSite] getWidth]]
set row_height [micron [[$row getSite] getHeight]]

set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [micron [$box xMin]]
  set y0 [micron [$box yMin]]
  set x1 [micron [$box xMax]]
  set y1 [micron [$box yMax]]
  if {[$inst getOrient] ni $macro(orientations)} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {$x0 < $core_lx || $y0 < $core_ly || $x1 > $core_ux || $y1 > $core_uy} {
    fail "macro $name lies outside the core"
  }
  set column [expr {($x0 - $core_lx) / $site_width}]
  set line [expr {($y0 - $core_ly) / $row_height}]
  if {abs($column - round($column)) > 1e-3 || abs($line - round($line)) > 1e-3} {
    fail "macro $name is off the site grid at ($x0, $y0)"
  }
  set zone [dict get $macro_zone [$master getName]]
  lassign [dict get $zones $zone] lo hi
  if {$x0 < $lo - 1e-3 || $x1 > $hi + 1e-3} {
    fail "macro $name leaves its zone $zone ($lo to $hi um)"
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
}
if {[llength $boxes] != $::env(HIDDEN) + 11} {
  fail "[llength $boxes] macros placed, [expr {$::env(HIDDEN) + 11}] expected"
}

# SUPPLIES
# Every supply pin of every instance is on a net of its kind, and the grid with
# its macros and taps is one connected piece on each net. Cells are not legal
# before detailed placement, so the grid is checked as at the floorplan.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply net $net is not connected: $message"
  }
}

set channel [open $build/reports/check_$stage.rpt w]
if {[llength $failures] == 0} {
  puts $channel "pass"
  puts "flow: check of $stage passed"
} else {
  puts $channel [join $failures "\n"]
  exit 1
}
close $channel
