# CLOCK TREE BALANCE BY BRANCH
# Sourced by flow/cts.tcl once the tree is built (specification, Clocking).
# The builder balances gated against ungated branches coarsely, and its top
# levels change shape with small changes of the netlist, so a few branches end
# well before or after the rest. The registers' clock arrivals at the slow
# corner, on the placement estimate, are brought into a window of the given
# width, put where the fewest registers fall outside it (a late register
# counts late_weight times, since a late branch is harder to mend). The
# branch furthest outside is mended first, from its register driver upwards:
# a late one by the next larger cell, an early one by a delay buffer ahead of
# the cell. A change stands only if the registers' total distance outside the
# window falls; a branch that no change improves is left as it is.

proc balance_cell_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return {CLK GCLK}
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return {A Y}
  }
  return {}
}

# Parent of each clock cell and register of the clock, and the arrival of
# each register's clock pin
proc balance_tree {clock} {
  set block [ord::get_db_block]
  set root_net [[$block findBTerm $clock] getNet]
  set parent [dict create]
  set arrival [dict create]
  set queue [list [list $root_net ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pins [balance_cell_pins $inst]
      if {[llength $pins] && [[$iterm getMTerm] getName] eq [lindex $pins 0]} {
        dict set parent $name $driver
        set output [[$inst findITerm [lindex $pins 1]] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $name]
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set parent $name $driver
        dict set arrival $name [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
      }
    }
  }
  return [list $parent $arrival]
}

proc balance_ancestors {parent name} {
  set chain {}
  set node [dict get $parent $name]
  while {$node ne ""} {
    set chain [linsert $chain 0 $node]
    set node [dict get $parent $node]
  }
  return $chain
}

proc balance_window {values width late_weight} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set best_cost -1
  set best_low [lindex $sorted 0]
  for {set low [lindex $sorted 0]} {$low + $width <= [lindex $sorted end] + 0.5} {set low [expr {$low + 0.5}]} {
    set high [expr {$low + $width}]
    set early 0
    set late 0
    foreach value $sorted {
      if {$value < $low} {
        incr early
      } elseif {$value > $high} {
        incr late
      }
    }
    set cost [expr {$early + $late_weight * $late}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best_low $low
    }
  }
  return $best_low
}

proc balance_step {master family step} {
  set index [lsearch -exact $family $master]
  if {$index < 0} {
    return ""
  }
  set next [expr {$index + $step}]
  if {$next < 0 || $next >= [llength $family]} {
    return ""
  }
  return [lindex $family $next]
}

proc balance_insert_delay {inst cell index} {
  set block [ord::get_db_block]
  set input [$inst findITerm [lindex [balance_cell_pins $inst] 0]]
  set upper [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clkbuf_balance_$index"]
  set net [odb::dbNet_create $block "clk_balance_$index"]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc balance_remove_delay {buffer} {
  set upper [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $upper
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc balance_cost {arrival low high late_weight} {
  set cost 0.0
  dict for {register time} $arrival {
    if {$time < $low} {
      set cost [expr {$cost + $low - $time}]
    } elseif {$time > $high} {
      set cost [expr {$cost + $late_weight * ($time - $high)}]
    }
  }
  return $cost
}

proc balance_clock_tree {clock width changes late_weight families delay_cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [balance_tree $clock] parent arrival
  set values [dict values $arrival]
  set low [balance_window $values $width $late_weight]
  set high [expr {$low + $width}]
  set cost [balance_cost $arrival $low $high $late_weight]
  puts [format "flow: clock balance of %s: %d registers, %.1f to %.1f ps, window %.1f to %.1f ps, cost %.0f" \
    $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $low $high $cost]
  set stuck {}
  set inserted 0
  set resized 0
  set tried 0
  while {$tried < $changes && $cost > 0} {
    # Branch furthest outside the window, by register driver
    set worst ""
    set worst_distance 0
    dict for {register time} $arrival {
      set driver [dict get $parent $register]
      if {[lsearch -exact $stuck $driver] >= 0} {
        continue
      }
      set distance [expr {max($low - $time, $time - $high)}]
      if {$distance > $worst_distance} {
        set worst $driver
        set worst_distance $distance
        set worst_late [expr {$time > $high}]
      }
    }
    if {$worst eq ""} {
      break
    }
    set path [lreverse [lrange [concat [balance_ancestors $parent $worst] [list $worst]] 1 end]]
    set kept ""
    foreach node $path {
      set inst [$block findInst $node]
      set master [[$inst getMaster] getName]
      set trials {}
      if {$worst_late} {
        foreach family $families {
          set larger [balance_step $master $family 1]
          if {$larger ne ""} {
            lappend trials [list size $larger]
            break
          }
        }
      } else {
        foreach cell [lreverse $delay_cells] {
          lappend trials [list delay $cell]
        }
      }
      foreach trial $trials {
        lassign $trial kind cell
        incr tried
        if {$kind eq "size"} {
          $inst swapMaster [$db findMaster $cell]
        } else {
          set buffer [balance_insert_delay $inst $cell [expr {$inserted + 1}]]
        }
        estimate_parasitics -placement
        lassign [balance_tree $clock] trial_parent trial_arrival
        set trial_cost [balance_cost $trial_arrival $low $high $late_weight]
        if {$trial_cost < $cost - 0.5} {
          set kept "$kind $cell at $node"
          set parent $trial_parent
          set arrival $trial_arrival
          set cost $trial_cost
          if {$kind eq "size"} {
            incr resized
          } else {
            incr inserted
          }
          break
        }
        if {$kind eq "size"} {
          $inst swapMaster [$db findMaster $master]
        } else {
          balance_remove_delay $buffer
        }
      }
      if {$kept ne ""} {
        break
      }
    }
    if {$kept eq ""} {
      lappend stuck $worst
      estimate_parasitics -placement
      puts [format "flow: clock balance: %s %.1f ps outside, no change helps" $worst $worst_distance]
    } else {
      puts [format "flow: clock balance: %s %.1f ps outside, %s, cost %.0f" $worst $worst_distance $kept $cost]
    }
  }
  set values [dict values $arrival]
  puts [format "flow: clock balance of %s done: %.1f to %.1f ps, %d delay buffers, %d cells resized, %d trials" \
    $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $inserted $resized $tried]
  return [expr {$inserted + $resized}]
}
