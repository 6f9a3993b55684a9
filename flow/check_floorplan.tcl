# INPUTS
# CHECK_STAGE floorplan judges the utilization, placed the chains and the scan
# enable tree. Every finding is printed, and any makes the exit code 1.
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings
set stage $::env(CHECK_STAGE)
set layout $::env(CHECK_DEF)
set zones_file [expr {[info exists ::env(CHECK_ZONES)] ? $::env(CHECK_ZONES) : \
  [file join [file dirname $layout] 2_floorplan.zones.tsv]}]

set failures 0
proc fail {what} {
  puts "check: FAIL $what"
  incr ::failures
}
proc pass {what} {
  puts "check: pass $what"
}

# TARGETS OF THE SPECIFICATION
# Keep-outs and layers are held to the flow's settings, the rest to these.
set utilization_target 52.0        ;# percent at the floorplan
set utilization_tolerance 0.5      ;# percentage points
set orientations {R0 MY MX R180}
array set macro_zone {fakeram_32x46 west fakeram7_256x32 stations fakeram7_128x64 array}
array set edge_ports {
  north {stub*}
  south {cand_* core_clk core_rst_n}
  west  {trk_*}
  east  {ahb_* hclk hresetn scan_en test_mode scan_in* scan_out*}
}
set tree_fanout 100                ;# pins on one net of the scan enable tree
set first_stage {(^|\.)meta(\\?\[[0-9]+\\?\])?(\$|$)}
set reset_stage {(^|\.)(stage|seen)\\?\[[01]\\?\]}
set core_chains 15
set fabric_chain 15

# ROUTING LAYERS IN THE SETTINGS
# Every layer that the flow names must be M7 or lower.
proc layer_number {name} {
  if {[regexp {^M(\d+)$} $name -> number]} {
    return $number
  }
  return 99
}
set named {}
foreach key [array names routing] {
  foreach layer [split $routing($key) -] {
    lappend named "routing($key) $layer"
  }
}
lappend named "pins(hor_layer) $pins(hor_layer)" "pins(ver_layer) $pins(ver_layer)"
set high {}
foreach entry $named {
  if {[layer_number [lindex $entry 1]] > 7} {
    lappend high $entry
  }
}
if {[llength $high]} {
  fail "layers above M7 in $settings: [join $high {, }]"
} else {
  pass "[llength $named] layers named in $settings, none above M7"
}

# LAYOUT
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}

set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > 7} {
    lappend above [$layer getName]
  }
}
if {[llength $above]} {
  fail "the technology has routing layers above M7: $above"
} else {
  pass "the technology ends at M7"
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# OUTLINE
# At the frozen width the die and core are the specification's fixed numbers.
if {[info exists ::env(HIDDEN)] && $::env(HIDDEN) == $floorplan(frozen_hidden)} {
  set built [list [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
  set frozen [concat $floorplan(frozen_die) $floorplan(frozen_core)]
  set words [format "outline die %.3f x %.3f um, core %.3f x %.3f um" {*}$built]
  set equal 1
  foreach a $built b $frozen {
    if {abs($a - $b) > 0.0005} {
      set equal 0
    }
  }
  if {$equal} {
    pass "$words, as frozen"
  } else {
    fail [format "%s, frozen at die %.3f x %.3f um, core %.3f x %.3f um" $words {*}$frozen]
  }
}

# UTILIZATION AT THE FLOORPLAN
# (standard cells + macros) / core area, without taps and end caps
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  set words [format "utilization %.2f%% (target %.1f%% +- %.1f)" $utilization $utilization_target $utilization_tolerance]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail $words
  } else {
    pass $words
  }
}

# KEEP-OUTS
# No row lies within the halo of a macro. Beyond the halo, the pin edge (west in
# R0 and MX, east in MY and R180) keeps room for hold buffers. Placement
# blockages are soft, and stand in every channel narrower than macro(channel)
# and nowhere else.
proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

set before $failures
set halo [expr {round($macro(halo) * $units)}]
set pin_rows [expr {round($macro(pin_rows) * $units)}]
set rows [lmap row [$block getRows] {box_of [$row getBBox]}]
set core_box [box_of $core]
set kept_out {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set ring [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
  lappend kept_out [list [$inst getName] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
  foreach row $rows {
    if {[overlap $row $ring]} {
      fail "a row lies within the halo of [$inst getName]"
      break
    }
  }
}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] in {R0 MX}} {
    set strip [list [expr {$x0 - $halo - $pin_rows}] $y0 [expr {$x0 - $halo}] $y1]
  } else {
    set strip [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $pin_rows}] $y1]
  }
  if {![inside $strip $core_box]} {
    fail "the pin edge of [$inst getName] has no room inside the core"
  }
  foreach other $kept_out {
    lassign $other name box
    if {$name ne [$inst getName] && [overlap $strip $box]} {
      fail "the pin edge rows of [$inst getName] run into $name"
    }
  }
}

# A gap that a pin edge faces is no channel: it stays open for hold buffers.
set channels {}
set limit [expr {$macro(channel) * $units}]
foreach first $macros {
  lassign [box_of [$first getBBox]] ax0 ay0 ax1 ay1
  set facing_east [expr {[$first getOrient] in {MY R180}}]
  foreach second $macros {
    lassign [box_of [$second getBBox]] bx0 by0 bx1 by1
    set facing_west [expr {[$second getOrient] in {R0 MX}}]
    if {$bx0 > $ax1 && $bx0 - $ax1 < $limit && min($ay1, $by1) > max($ay0, $by0) && !$facing_east && !$facing_west} {
      lappend channels [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }
    if {$by0 > $ay1 && $by0 - $ay1 < $limit && min($ax1, $bx1) > max($ax0, $bx0)} {
      lappend channels [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [box_of [$blockage getBBox]]
  if {![$blockage isSoft]} {
    fail "a hard placement blockage at [lmap value $box {um $value}]"
  }
  set in_channel 0
  foreach channel $channels {
    if {[inside $box $channel]} {
      set in_channel 1
    }
  }
  if {!$in_channel} {
    fail "a placement blockage outside any channel at [lmap value $box {um $value}]"
  }
  lappend blockages $box
}
foreach channel $channels {
  set covered 0
  foreach box $blockages {
    if {[inside $channel $box]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "the channel at [lmap value $channel {um $value}] has no soft blockage"
  }
}
if {$failures == $before} {
  pass "keep-outs: halos and pin edge rows of [llength $macros] macros, soft blockages in [llength $channels] channels"
}

# PIN EDGES
set misplaced {}
set unlisted {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set wanted ""
  foreach edge {north south west east} {
    foreach pattern $edge_ports($edge) {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq ""} {
    lappend unlisted $name
    continue
  }
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
    }
  }
  if {[lsort -unique $edges] ne $wanted} {
    lappend misplaced "$name ([join [lsort -unique $edges] /], not $wanted)"
  }
}
if {[llength $unlisted]} {
  fail "ports that have no edge: [lrange $unlisted 0 9]"
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] ports off their edge: [join [lrange $misplaced 0 9] {, }]"
} else {
  pass "$signal_ports ports on their edges"
}

# MACROS
set zone_range {}
set zones [open $zones_file]
gets $zones
while {[gets $zones line] >= 0} {
  lassign [split $line \t] zone x_lo x_hi
  dict set zone_range $zone [list [expr {round($x_lo * $units)}] [expr {round($x_hi * $units)}]]
}
close $zones
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getOrient] ni $orientations} {
    fail "$name stands in [$inst getOrient]"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {![info exists macro_zone($master)]} {
    fail "$name is a $master, which has no zone"
    incr macro_faults
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lassign [dict get $zone_range $macro_zone($master)] zone_lo zone_hi
  if {$x0 < $zone_lo || $x1 > $zone_hi || ![inside [list $x0 $y0 $x1 $y1] $core_box]} {
    fail "$name lies outside the $macro_zone($master) zone ([um $zone_lo] to [um $zone_hi] um)"
    incr macro_faults
  }
}
if {!$macro_faults} {
  pass "[llength $macros] macros in their zones, turned only by $orientations"
}

# SCAN FLOPS
# Only the reset synchronizers' stages, and the flops that synchronize the
# assertion of the hclk copy of the core reset, stay plain flops.
set scan_flops {}
set plain {}
set reset_stages 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    if {[string match DFFASRHQN* $master] && [regexp $reset_stage [$inst getName]]} {
      incr reset_stages
    } else {
      lappend plain [$inst getName]
    }
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops: [lrange $plain 0 4]"
} else {
  pass "[llength $scan_flops] scan flops, $reset_stages reset synchronizer stages left out"
}

if {$stage ne "placed"} {
  if {$failures} {
    puts "check: $failures findings"
    exit 1
  }
  exit 0
}

# SCAN CHAINS
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The scan inputs and ports that a net reaches through buffers and inverters,
# as {kind name inversions}.
proc reached {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop [$inst getName] $inversions]
    } elseif {[is_buffer $inst]} {
      set odd [string match INV* [[$inst getMaster] getName]]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[reached [$out getNet] [expr {$inversions + $odd}]]
        }
      }
    }
  }
  return $found
}

# The clock port that reaches a clock pin, back through the tree and gates.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

set in_chain {}
set lengths {}
set before $failures
for {set chain 0} {$chain < 16} {incr chain} {
  set expected [expr {$chain == $fabric_chain ? "hclk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set broken ""
  while {1} {
    set next [expr {$net eq "NULL" ? {} : [reached $net 0]}]
    if {[llength $next] != 1} {
      set broken "after [expr {$last eq {} ? {scan_in} : $last}] the chain reaches [llength $next] scan inputs or ports"
      break
    }
    lassign [lindex $next 0] kind name inversions
    if {$inversions % 2} {
      set broken "an inverter follows [expr {$last eq {} ? {scan_in} : $last}]"
      break
    }
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        set broken "it ends at $name"
      }
      break
    }
    if {[dict exists $in_chain $name]} {
      set broken "$name comes twice"
      break
    }
    set inst [$block findInst $name]
    set clock [clock_of $inst]
    if {$clock ne $expected} {
      set broken "$name is clocked by $clock"
      break
    }
    dict set in_chain $name $chain
    incr length
    set last $name
    set net [[$inst findITerm QN] getNet]
  }
  if {$broken ne ""} {
    fail "chain $chain: $broken"
  } elseif {[regexp $first_stage $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
}

# Spare flops join the chains when these are stitched again after the clock
# tree. Until then their scan input stays on their group's tie net.
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set fabric_flops 0
set missing {}
set waiting 0
foreach inst $scan_flops {
  set name [$inst getName]
  set scan_input [[$inst findITerm SI] getNet]
  if {![dict exists $in_chain $name] && [string match spare_* $name] && $scan_input ne "NULL"
      && [string match spare_*_tielo [$scan_input getName]]} {
    incr waiting
    continue
  }
  if {[clock_of $inst] eq "hclk"} {
    incr fabric_flops
  }
  if {![dict exists $in_chain $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] scan flops in no chain: [lrange $missing 0 4]"
}
if {$waiting} {
  pass "$waiting spare flops wait on their tie nets for the chains of the clock tree stage"
}
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core_clk chains are not balanced: $core_lengths"
}
if {[lindex $lengths $fabric_chain] != $fabric_flops} {
  fail "chain $fabric_chain holds [lindex $lengths $fabric_chain] of the $fabric_flops hclk flops"
}
if {$failures == $before} {
  pass "16 chains of lengths $lengths"
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate upright, and no net of its
# tree drives more than tree_fanout pins.
proc enable_tree {net inversions} {
  set loads 0
  set crowded {}
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      lappend found [list [$inst getName] $inversions]
    } elseif {[is_buffer $inst]} {
      set odd [string match INV* [[$inst getMaster] getName]]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [enable_tree [$out getNet] [expr {$inversions + $odd}]] more deeper
          lappend found {*}$more
          lappend crowded {*}$deeper
        }
      }
    }
  }
  if {$loads > $::tree_fanout} {
    lappend crowded "[$net getName] ($loads)"
  }
  return [list $found $crowded]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet] 0] enabled crowded
set upright 0
foreach entry $enabled {
  if {[lindex $entry 1] % 2 == 0} {
    incr upright
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
set wanted [expr {[llength $scan_flops] + $gates}]
if {$upright != $wanted || [llength $enabled] != $wanted} {
  fail "scan_en reaches [llength $enabled] scan enables ($upright upright) of $wanted"
}
if {[llength $crowded]} {
  fail "scan_en nets with more than $tree_fanout pins: [lrange $crowded 0 4]"
} else {
  pass "scan_en drives $wanted scan enables through a buffer tree"
}

if {$failures} {
  puts "check: $failures findings"
  exit 1
}
