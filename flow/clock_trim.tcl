# CLOCK SKEW TRIM BY LEAF DRIVER SIZE
# Sourced by flow/cts.tcl once the tree is built (specification, Clocking).
# The builder balances its branches on its own estimate, and the timer then
# finds the registers behind clock gates earlier than the others. Each cell
# that drives registers directly (a leaf buffer or a clock gate) is resized
# one step at a time within its family: a leaf whose registers arrive later
# than the median of all registers by more than the tolerance takes the next
# larger cell, one that arrives earlier the next smaller, and rounds repeat
# on the updated timing. Late arrivals at the slow corner, on the placement
# estimate, which follows the extracted arrivals within a few picoseconds.
# Returns the number of cells resized.

proc trim_leaf_arrivals {clock} {
  set leaves {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$driver eq ""} {
      continue
    }
    dict lappend leaves $driver [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise]
  }
  return $leaves
}

proc trim_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc trim_clock_leaves {clock families tolerance rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set leaves [trim_leaf_arrivals $clock]
    set all {}
    dict for {driver arrivals} $leaves {
      lappend all {*}$arrivals
    }
    set median [trim_median $all]
    set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set changed 0
    dict for {driver arrivals} $leaves {
      set inst [$block findInst $driver]
      set master [[$inst getMaster] getName]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      foreach family $families {
        set index [lsearch -exact $family $master]
        if {$index < 0} {
          continue
        }
        set step 0
        if {$mean > $median + $tolerance && $index < [llength $family] - 1} {
          set step 1
        } elseif {$mean < $median - $tolerance && $index > 0} {
          set step -1
        }
        if {$step != 0} {
          $inst swapMaster [$db findMaster [lindex $family [expr {$index + $step}]]]
          incr changed
        }
        break
      }
    }
    puts [format "flow: clock trim round %d: median %.1f ps, spread %.1f ps, %d leaf drivers resized" \
      $round $median $spread $changed]
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  set all {}
  dict for {driver arrivals} [trim_leaf_arrivals $clock] {
    lappend all {*}$arrivals
  }
  puts [format "flow: clock trim of %s done: spread %.1f ps, %d resizings" $clock \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $resized]
  return $resized
}
