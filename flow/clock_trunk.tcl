# CLOCK TRUNK AND CLUSTER DRIVERS
# Sourced by flow/cts.tcl on the placed design, before the tree builder runs
# below the trunk's taps (specification, Clocking).
#
# 1. Every register of the clock gets a cluster driver near it: each clock
#    gate is copied once for each compact cluster of its registers
#    (flow/gate_clones.tcl), and the registers that no gate clocks get a clock
#    buffer for each such cluster. A driver is sized by the registers it drives.
# 2. The drivers are split into regions of equal register count by halving at
#    the weighted median of the longer side, and each region gets a tap buffer
#    at the centre of its drivers, which drives them all.
# 3. A binary trunk joins the taps: each node is a buffer at the midpoint of
#    its two children, so that the two wires of a node are equally long, and
#    the node of the whole is the root, which the clock port drives.
# The tree builder then builds one tree on each tap net. Registers of one
# region share the clock path down to its tap, and those of one cluster down
# to its driver.

source [file join [file dirname [info script]] gate_clones.tcl]

proc trunk_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc trunk_place {inst x y} {
  $inst setLocation [expr {round($x) - [[$inst getMaster] getWidth] / 2}] \
    [expr {round($y) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Master for a driver of n registers, from a list of {most_registers master}
proc trunk_size {sizes count} {
  foreach entry $sizes {
    lassign $entry most master
    if {$count <= $most} {
      return $master
    }
  }
  return [lindex $sizes end 1]
}

# Registers that the clock port drives directly, clustered, each cluster
# behind a buffer of its own
proc trunk_leaf_buffers {clock limit span sizes} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock] getNet]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lassign [trunk_centre $inst] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set index 0
  foreach cluster [clone_sink_clusters $sinks $limit [dbu $span]] {
    set master [[ord::get_db] findMaster [trunk_size $sizes [llength $cluster]]]
    set buffer [odb::dbInst_create $block $master "clkbuf_cluster_${clock}_$index"]
    set net [odb::dbNet_create $block "clk_cluster_${clock}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    foreach sink $cluster {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    trunk_place $buffer [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}] \
      [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
    incr index
  }
  puts "flow: $index cluster buffers for the registers that $clock clocks directly"
}

# Clock gates sized by the registers they drive
proc trunk_size_gates {clock sizes} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock] getNet]
  set resized 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set count [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set master [trunk_size $sizes $count]
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr resized
    }
  }
  puts "flow: $resized clock gates of $clock sized by the registers they drive"
}

# Drivers on the clock net: {iterm x y weight}, the weight being the registers behind
proc trunk_drivers {clock} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock] getNet]
  set drivers {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set weight 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set weight [expr {[llength [[$output getNet] getITerms]] - 1}]
      }
    }
    lassign [trunk_centre $inst] x y
    lappend drivers [list $iterm $x $y $weight]
  }
  return $drivers
}

# Regions of equal weight: halved at the weighted median of the longer side
proc trunk_regions {drivers levels} {
  if {$levels == 0 || [llength $drivers] < 2} {
    return [list $drivers]
  }
  set xs [lmap d $drivers {lindex $d 1}]
  set ys [lmap d $drivers {lindex $d 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $drivers]
  set total 0
  foreach d $sorted {
    incr total [lindex $d 3]
  }
  set sum 0
  set cut 0
  foreach d $sorted {
    incr sum [lindex $d 3]
    incr cut
    if {2 * $sum >= $total} {
      break
    }
  }
  set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
  return [list [trunk_regions [lrange $sorted 0 [expr {$cut - 1}]] [expr {$levels - 1}]] \
               [trunk_regions [lrange $sorted $cut end] [expr {$levels - 1}]]]
}

# Builds the trunk over a tree of regions (nested pairs, leaves are driver
# lists); returns {inst x y} of the node's buffer
proc trunk_build {clock node depth levels masters counter_name taps_name} {
  upvar #0 $counter_name counter
  upvar #0 $taps_name taps
  set block [ord::get_db_block]
  if {$depth == $levels} {
    # A tap: at the weighted centre of its drivers
    set drivers [lindex $node 0]
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach d $drivers {
      lassign $d iterm x y w
      set sum_x [expr {$sum_x + $w * $x}]
      set sum_y [expr {$sum_y + $w * $y}]
      incr weight $w
    }
    set x [expr {$sum_x / $weight}]
    set y [expr {$sum_y / $weight}]
    set name "clkbuf_tap_${clock}_[llength $taps]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters $depth]] $name]
    set net [odb::dbNet_create $block "clk_tap_${clock}_[llength $taps]"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach d $drivers {
      set iterm [lindex $d 0]
      $iterm disconnect
      $iterm connect $net
    }
    trunk_place $inst $x $y
    lappend taps [list [$net getName] $weight [llength $drivers] $x $y]
    return [list $inst $x $y]
  }
  set children [lmap child $node {trunk_build $clock $child [expr {$depth + 1}] $levels $masters $counter_name $taps_name}]
  lassign [lindex $children 0] first x1 y1
  lassign [lindex $children 1] second x2 y2
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  set name [expr {$depth == 0 ? "clkbuf_root_${clock}" : "clkbuf_trunk_${clock}_${depth}_$counter"}]
  incr counter
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters $depth]] $name]
  set net [odb::dbNet_create $block "[string map {clkbuf_ clk_} $name]"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  [$first findITerm A] connect $net
  [$second findITerm A] connect $net
  trunk_place $inst $x $y
  return [list $inst $x $y]
}

# The whole: returns the tap nets
proc clock_trunk {clock levels masters} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock] getNet]
  set drivers [trunk_drivers $clock]
  set regions [trunk_regions $drivers $levels]
  set ::trunk_counter 0
  set ::trunk_taps {}
  lassign [trunk_build $clock $regions 0 $levels $masters ::trunk_counter ::trunk_taps] root x y
  [$root findITerm A] connect $clock_net
  set weights [lmap tap $::trunk_taps {lindex $tap 1}]
  puts [format "flow: %s trunk of %d levels to %d taps, %d to %d registers a tap, %d cluster drivers" $clock $levels \
    [llength $::trunk_taps] [tcl::mathfunc::min {*}$weights] [tcl::mathfunc::max {*}$weights] [llength $drivers]]
  foreach tap $::trunk_taps {
    lassign $tap name weight count x y
    puts [format "flow:   tap %s at (%.1f, %.1f) um, %d drivers, %d registers" $name [micron $x] [micron $y] $count $weight]
  }
  return [lmap tap $::trunk_taps {lindex $tap 0}]
}
