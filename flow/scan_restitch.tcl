# SCAN CHAIN ORDER BY CLOCK LEAF
# The chains are stitched again once the tree is built. A shift path between
# two flops on one leaf net has no skew to cover and meets hold at every
# corner with no buffer, while one between leaves far apart in the tree needs
# hold buffers at the fast corner. Flops are therefore ordered leaf by leaf,
# the leaves in the order of a walk of the tree, so that consecutive leaves
# share the clock path as far down as the tree allows, and the flops of a
# leaf in nearest-neighbour order. The core_clk sequence is then cut into 15 chains
# of equal length, and chain 15 keeps every hclk flop.
set block [ord::get_db_block]
set core_chains 15
set fabric_chain 15
set first_stage {(^|\.)meta(\\?\[[0-9]+\\?\])?(\$|$)}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest-neighbour order of {key x y} entries, starting nearest to the point.
proc nearest_order {entries x y} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $entries {
      lassign $entry key entry_x entry_y
      set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $entries $best] key x y
    lappend order [list $key $x $y]
    set entries [lreplace $entries $best $best]
  }
  return $order
}

proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Manhattan length of the shift wires of an order, in um
proc order_length {names} {
  set length 0.0
  set previous ""
  foreach name $names {
    set here [centre [[ord::get_db_block] findInst $name]]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  return [micron $length]
}

# CHAIN ENDS
# The entry of a chain is the net that its first SI hangs on, behind the
# scan_in port buffers. The exit is the input of the buffers that drive the
# scan_out port and nothing else: a repair buffer that also feeds logic from
# the old last flop is no part of it and stays where it is.
set old_order {}
for {set chain 0} {$chain <= $fabric_chain} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  set chain_entry($chain) $net

  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      puts "scan: ERROR scan_out\[$chain\] has no driver"
      exit 1
    }
    set master [[$driver getInst] getMaster]
    set sinks [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {![string match BUF* [$master getName]] || $sinks != 1} {
      break
    }
    set chain_exit($chain) [[$driver getInst] findITerm A]
    set net [$chain_exit($chain) getNet]
  }
  if {![info exists chain_exit($chain)]} {
    puts "scan: ERROR scan_out\[$chain\] has no buffer of its own"
    exit 1
  }
}

# FLOPS BY LEAF
foreach clock {core_clk hclk} {
  set scan_leaves($clock) {}
}
foreach clock {core_clk hclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      puts "scan: ERROR [$inst getName] has no clock net"
      exit 1
    }
    set leaf_name [$leaf getName]
    if {![info exists scan_members($leaf_name)]} {
      lappend scan_leaves($clock) $leaf_name
      set scan_members($leaf_name) {}
    }
    lassign [centre $inst] x y
    lappend scan_members($leaf_name) [list [$inst getName] $x $y]
    set clocked([$inst getName]) $clock
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists clocked([$inst getName])]} {
    puts "scan: ERROR [$inst getName] is clocked by neither core_clk nor hclk"
    exit 1
  }
}

# GLOBAL ORDER
proc centre_of {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set count [llength $members]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The cells of the clock tree above a leaf net, from the clock port down to
# the leaf's driver: buffers, inverters and clock gates
proc leaf_ancestors {leaf_name} {
  set chain {}
  set net [[ord::get_db_block] findNet $leaf_name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 [$inst getName]]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# Leaves in the order of a walk of the clock tree from the west edge: at each
# cell its branches in nearest-neighbour order of their centres, so that
# consecutive leaves share the clock path as far down as the tree allows and
# a shift path between leaves parts late. The flops of a leaf follow in
# nearest-neighbour order from where the last leaf ended.
proc leaf_sequence {leaf_names} {
  upvar scan_members scan_members
  # children of each tree cell, and the leaves each cell drives
  set children [dict create]
  set driven [dict create]
  set weight [dict create]
  set sum_x [dict create]
  set sum_y [dict create]
  foreach leaf $leaf_names {
    set chain [concat [list ""] [leaf_ancestors $leaf]]
    lassign [centre_of $scan_members($leaf)] cx cy
    set count [llength $scan_members($leaf)]
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set node [lindex $chain $index]
      dict incr weight $node $count
      dict set sum_x $node [expr {[dict exists $sum_x $node] ? [dict get $sum_x $node] + $cx * $count : $cx * $count}]
      dict set sum_y $node [expr {[dict exists $sum_y $node] ? [dict get $sum_y $node] + $cy * $count : $cy * $count}]
      if {$index + 1 < [llength $chain]} {
        set child [lindex $chain [expr {$index + 1}]]
        if {![dict exists $children $node] || $child ni [dict get $children $node]} {
          dict lappend children $node $child
        }
      }
    }
    dict lappend driven [lindex $chain end] $leaf
  }
  set die [[ord::get_db_block] getDieArea]
  set ::walk_x [$die xMin]
  set ::walk_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set ::walk_order {}
  leaf_walk "" $children $driven $weight $sum_x $sum_y
  set sequence {}
  foreach leaf $::walk_order {
    foreach member [nearest_order $scan_members($leaf) $::walk_x $::walk_y] {
      lassign $member name x y
      lappend sequence $name
      set ::walk_x $x
      set ::walk_y $y
    }
  }
  return $sequence
}

proc leaf_walk {node children driven weight sum_x sum_y} {
  upvar scan_members scan_members
  # the node's own leaves and its branches, each with the centre of its flops
  set entries {}
  if {[dict exists $driven $node]} {
    foreach leaf [dict get $driven $node] {
      lappend entries [list [list leaf $leaf] {*}[centre_of $scan_members($leaf)]]
    }
  }
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      set w [dict get $weight $child]
      lappend entries [list [list node $child] [expr {[dict get $sum_x $child] / $w}] [expr {[dict get $sum_y $child] / $w}]]
    }
  }
  foreach entry [nearest_order $entries $::walk_x $::walk_y] {
    lassign [lindex $entry 0] kind name
    if {$kind eq "leaf"} {
      lappend ::walk_order $name
      lassign [centre_of $scan_members($name)] ::walk_x ::walk_y
    } else {
      leaf_walk $name $children $driven $weight $sum_x $sum_y
    }
  }
}

# The order of release 1.1 (cts(scan_order) nearest): leaves from the west
# edge in nearest-neighbour order of their centres, the flops of a leaf in
# nearest-neighbour order from where the last leaf ended
proc leaf_sequence_nearest {leaf_names} {
  upvar scan_members scan_members
  set centres {}
  foreach leaf $leaf_names {
    lappend centres [list $leaf {*}[centre_of $scan_members($leaf)]]
  }
  set die [[ord::get_db_block] getDieArea]
  set x [$die xMin]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  set sequence {}
  foreach entry [nearest_order $centres $x $y] {
    foreach member [nearest_order $scan_members([lindex $entry 0]) $x $y] {
      lassign $member name x y
      lappend sequence $name
    }
  }
  return $sequence
}
if {$cts(scan_order) eq "nearest"} {
  rename leaf_sequence {}
  rename leaf_sequence_nearest leaf_sequence
}

set core_sequence [leaf_sequence $scan_leaves(core_clk)]
set total [llength $core_sequence]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  set scan_order($chain) [lrange $core_sequence $start [expr {$end - 1}]]
  set start $end
}
set scan_order($fabric_chain) [leaf_sequence $scan_leaves(hclk)]

# A synchronizer's first stage never drives scan_out, where the port would load it.
foreach chain [array names scan_order] {
  set last [expr {[llength $scan_order($chain)] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![regexp $first_stage [lindex $scan_order($chain) $index]]} {
      break
    }
  }
  if {$index != $last} {
    set keep [lindex $scan_order($chain) $index]
    set scan_order($chain) [concat [lreplace $scan_order($chain) $index $index] [list $keep]]
  }
}

# STITCH
set old_nets {}
set report [open $::env(BUILD)/scan_chains_tree.tsv w]
puts $report "chain\tclock\tposition\tinstance"
set same_leaf 0
set other_leaf 0
foreach chain [lsort -integer [array names scan_order]] {
  set clock [expr {$chain == $fabric_chain ? "hclk" : "core_clk"}]
  set previous $chain_entry($chain)
  set previous_leaf ""
  set position 0
  foreach name $scan_order($chain) {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL" && $old ne $previous} {
      lappend old_nets $old
    }
    $si connect $previous
    set previous [pin_net $block $inst QN]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne ""} {
      if {$leaf eq $previous_leaf} {
        incr same_leaf
      } else {
        incr other_leaf
      }
    }
    set previous_leaf $leaf
    puts $report "$chain\t$clock\t$position\t$name"
    incr position
  }
  set old [$chain_exit($chain) getNet]
  if {$old ne $previous} {
    lappend old_nets $old
    $chain_exit($chain) connect $previous
  }

  # The exit buffer moves beside the last flop, so that the wire to the
  # scan_out port does not load that flop's functional output.
  set last_flop [$block findInst [lindex $scan_order($chain) end]]
  set exit_buffer [$chain_exit($chain) getInst]
  $exit_buffer setLocation {*}[[$last_flop getBBox] xMin] [[$last_flop getBBox] yMin]
  $exit_buffer setPlacementStatus PLACED
  puts [format "scan: chain %d (%s) %d flops, %.0f um of shift wire, ends at %s" $chain $clock \
    [llength $scan_order($chain)] [order_length $scan_order($chain)] [lindex $scan_order($chain) end]]
}
close $report
puts "scan: $same_leaf shift paths within a leaf, $other_leaf between leaves"

# Nets that fed only a scan input before and now feed nothing
set removed 0
foreach net [lsort -unique $old_nets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  if {$sinks == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan: $removed nets left without loads removed"
