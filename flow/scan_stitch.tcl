# SCAN CHAIN STITCH
# Chains 0 to 14 take the core_clk flops in 15 strips of equal count from west
# to east, and chain 15 takes every hclk flop, so no chain mixes clocks. Each
# chain runs in nearest-neighbour order from the flop nearest its scan_in pin.
set block [ord::get_db_block]
set core_chains 15
set fabric_chain 15

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest-neighbour order of {name x y} entries, starting nearest to the point.
proc nearest_order {entries x y} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $entries {
      lassign $entry name entry_x entry_y
      set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $entries $best] name x y
    lappend order $name
    set entries [lreplace $entries $best $best]
  }
  return $order
}

# The net on a pin, made if the pin has none.
proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK
set flops(core_clk) {}
set flops(hclk) {}
foreach clock {core_clk hclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [centre $inst] x y
      lappend flops($clock) [list [$inst getName] $x $y]
      set clocked([$inst getName]) $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists clocked([$inst getName])]} {
    puts "scan: ERROR [$inst getName] is clocked by neither core_clk nor hclk"
    exit 1
  }
}
if {![llength $flops(hclk)] || [llength $flops(core_clk)] < $core_chains} {
  puts "scan: ERROR [llength $flops(core_clk)] core_clk and [llength $flops(hclk)] hclk scan flops"
  exit 1
}

# CHAIN MEMBERS
set strip_flops [lsort -integer -index 1 $flops(core_clk)]
set total [llength $strip_flops]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  set members($chain) [lrange $strip_flops $start [expr {$end - 1}]]
  set start $end
}
set members($fabric_chain) $flops(hclk)

# ORDER AND STITCH
# A synchronizer's first stage (register meta) may sit inside a chain, but it
# never drives scan_out, where the port would load it.
set first_stage {(^|\.)meta(\\?\[[0-9]+\\?\])?(\$|$)}
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(BUILD)/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
foreach chain [lsort -integer [array names members]] {
  lassign [port_centre $block "scan_in\[$chain\]"] x y
  set order [nearest_order $members($chain) $x $y]
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![regexp $first_stage [lindex $order $last]]} {
      break
    }
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set clock [expr {$chain == $fabric_chain ? "hclk" : "core_clk"}]
  set position 0
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [pin_net $block $inst QN]
    puts $report "$chain\t$clock\t$position\t$name"
    incr position
  }

  # The port buffer of scan_out leaves its tie cell for the chain's last flop.
  # Without such a buffer, one is added.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set buffer_input NULL
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    foreach iterm [[$buffer_input getNet] getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set buffer_input NULL
      }
    }
  }
  if {$buffer_input ne "NULL"} {
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    lassign [centre [$block findInst [lindex $order end]]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
  }
  puts "scan: chain $chain ($clock) [llength $order] flops, ends at [lindex $order end]"
}
close $report

# Tie cells that fed only scan_out are left without loads.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
