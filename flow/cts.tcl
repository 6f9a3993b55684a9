source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage cts
load_stage 3_2_place corners
set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock wire estimate is that of the lower layers. The tree is
# routed on M5 and above.
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins come off the net here and are
# driven from the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $cts(sram_clock)]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "flow: [llength $sram_clock_pins] SRAM clock pins taken off the clock net"

# CLUSTER DRIVERS
# Each clock gate is copied for each compact cluster of its registers, placed
# among them and sized by them (flow/gate_clones.tcl, flow/clock_trunk.tcl),
# so that the builder hangs it among the registers of the neighbouring
# gates and a short data path between two gates parts late in the tree.
# The trials of the run record clock_tree_2_0 also gave the registers on no
# gate buffers of their own and joined the drivers through a trunk of our
# own to one tap for each region of equal register count, with the builder
# below the taps alone; both are off in the release. FLOW_CLONE_SINKS,
# FLOW_CLONE_SPAN, FLOW_TRUNK_LEVELS and FLOW_GATE_NETS override the settings
# for such trials, and FLOW_BALANCE_WIDTH the window of the clock balance.
foreach {key variable} {clone_sinks FLOW_CLONE_SINKS clone_span FLOW_CLONE_SPAN trunk_levels FLOW_TRUNK_LEVELS \
                        gate_nets FLOW_GATE_NETS balance_width FLOW_BALANCE_WIDTH} {
  if {[info exists ::env($variable)]} {
    set cts($key) $::env($variable)
  }
}
set tree_nets {}
if {$cts(clone_sinks) > 0} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
  clone_clock_gates core_clk $cts(clone_sinks) $cts(clone_span) $cts(clone_families) $cts(clone_other_span)
  if {[llength $cts(gate_sizes)] > 0} {
    trunk_size_gates core_clk $cts(gate_sizes)
  }
}
if {$cts(trunk_levels) > 0 || $cts(leaf_clusters)} {
  trunk_leaf_buffers core_clk $cts(clone_sinks) $cts(clone_span) $cts(leaf_sizes)
}
if {$cts(trunk_levels) > 0 || $cts(drivers_only)} {
  if {$cts(trunk_levels) > 0} {
    set tree_nets [clock_trunk core_clk $cts(trunk_levels) $cts(trunk_masters)]
  } else {
    set tree_nets [list [[[$block findBTerm core_clk] getNet] getName]]
  }
  # The gated nets behind the copies, for the builder to mend where a copy
  # alone would leave the slew too slow
  if {$cts(gate_nets)} {
    foreach inst [$block getInsts] {
      if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set clock_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
        if {[lsearch [get_name [get_property $clock_pin clocks]] core_clk] >= 0} {
          lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
        }
      }
    }
  }
  # hclk keeps a tree of the builder's own, with its gated nets
  set hclk_net [[$block findBTerm hclk] getNet]
  lappend tree_nets [$hclk_net getName]
  foreach iterm [$hclk_net getITerms] {
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
if {$cts(clone_sinks) > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# TREES
# The trunk gets no non-default rule: sign-off reads the DEF with the kit's
# nine-metal technology, in which a rule that stops at M7 is an error. The
# bounds on skew and slew are the tool's own options. With a trunk of our
# own, the builder works on the tap nets (and hclk) alone.
set tree_args {}
if {[llength $tree_nets] > 0} {
  set tree_args [list -clk_nets $tree_nets]
}
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) -apply_ndr none \
  {*}$::env(FLOW_CTS_ARGS) {*}$tree_args

# MAIN ROOTS
# The builder takes one root cell for every tree it builds, those behind the
# clock gates among them, and a small one serves these. The root of each
# clock's main tree, which all its registers share, then takes the larger
# cell: that moves every register of the clock alike.
if {$cts(main_root) ne "none"} {
  foreach name {clkbuf_0_core_clk clkbuf_0_hclk} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster $cts(main_root)]
      puts "flow: $name takes $cts(main_root)"
    }
  }
}

# ROOTS BEHIND CLOCK GATES
# The builder starts the tree behind each clock gate with its root cell, the
# strongest buffer, which the few registers behind a copy do not need. These
# roots take a smaller cell: on the trial layouts this saved about 35 um2 of
# cells and 0.3 to 0.5 mW of clock power, for a few picoseconds of skew.
if {$cts(gated_root) ne "none"} {
  set gated_roots 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_0_* $name] && $name ni {clkbuf_0_core_clk clkbuf_0_hclk}
        && [[$inst getMaster] getName] eq $cts(root_buffer)} {
      $inst swapMaster [[ord::get_db] findMaster $cts(gated_root)]
      incr gated_roots
    }
  }
  puts "flow: $gated_roots roots of trees behind clock gates take $cts(gated_root)"
}

# GATES THAT DRIVE ONE BUFFER
# Behind most gates the builder puts a root buffer, which alone loads the
# gate. Such a gate takes the smallest cell, since its clock pin switches in
# every cycle.
if {$cts(single_gate) ne "none"} {
  set single 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]
        && [[$inst getMaster] getName] ne $cts(single_gate)} {
      $inst swapMaster [[ord::get_db] findMaster $cts(single_gate)]
      incr single
    }
  }
  puts "flow: $single clock gates that drive one buffer take $cts(single_gate)"
}

# Nets of a clock's register tree, reached from its root through buffers and
# inverters alone, so that no gated branch is taken
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM takes the leaf with a register nearest its clock pin, through a
# buffer of its own beside the pin that is driven from the same net as that
# leaf's buffer. An SRAM clock pin loads as much as fifty register pins, and
# on the leaf itself it would make those registers late.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set leaves {}
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  if {![dict exists $leaves $root_name]} {
    dict set leaves $root_name [leaf_nets [$block findNet $root_name]]
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [dict get $leaves $root_name] {
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set driver [net_driver $best]
  if {$best eq "" || $driver eq "NULL"} {
    puts "flow: ERROR no register leaf of $root_name for [[$iterm getInst] getName]"
    exit 1
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  $iterm connect $parent

  # The buffer stands just outside the pin edge
  set sram [$iterm getInst]
  set sram_box [$sram getBBox]
  set side [expr {$pin_x - [$sram_box xMin] < [$sram_box xMax] - $pin_x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$sram_box xMin] : [$sram_box xMax]}]
  set location [list [expr {[micron $edge] + $side * ($macro(halo) + 0.5)}] [micron $pin_y]]
  insert_buffer -buffer_cell $cts(sram_buffer) -load_pins [list "[$sram getName]/$cts(sram_clock)"] \
    -location $location -buffer_name sram_clock -net_name sram_clock
  puts [format "flow: %s clock beside leaf %s, nearest register %.1f um away" [$sram getName] [$best getName] \
    [micron $best_distance]]
}

# CLOCK PORTS
# A clock with few registers can be left without a tree, and sign-off wants a
# buffer between every clock port and its registers.
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [$block findNet [get_name $port]]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      insert_buffer -net [$net getName] -buffer_cell [lindex $cts(buffers) end] \
        -buffer_name [get_name $port]_root -net_name [get_name $port]_tree
      puts "flow: [get_name $port] drove $registers registers directly, buffer inserted"
    }
  }
}

# SKEW TRIM
# Leaf drivers resized one step at a time towards the median arrival
# (flow/clock_trim.tcl).
if {$cts(trim_rounds) > 0} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  source [file join [file dirname [info script]] clock_trim.tcl]
  trim_clock_leaves core_clk $cts(trim_families) $cts(trim_tolerance) $cts(trim_rounds)
}

# CLOCK BALANCE
# Branches outside a window of cts(balance_width) at the slow corner are
# mended (flow/clock_balance.tcl), since the builder's skew follows the shape
# it happens to give its top levels.
if {$cts(balance_width) > 0} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  source [file join [file dirname [info script]] clock_balance.tcl]
  balance_clock_tree core_clk $cts(balance_width) $cts(balance_changes) $cts(balance_late_weight) \
    $cts(balance_families) $cts(balance_delay_cells)
  detailed_placement
  estimate_parasitics -placement
}

# INPUT PORT REGISTERS
# Registers that take an input port and miss hold at the fast corner by the
# placement estimate take their clock one level up the tree
# (flow/port_registers.tcl).
if {$cts(port_hold) ne "none"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  source [file join [file dirname [info script]] port_registers.tcl]
  set port_inputs [get_ports -quiet {stub*_valid stub*_sof stub*_data[*] trk_valid trk_sof trk_data[*] ahb_* scan_in[*]}]
  raise_port_registers core_clk fast $cts(port_hold) $port_inputs
}

# SCAN ORDER BY LEAF
run_hook $::env(FLOW_SCAN_RESTITCH)

# SPARE FLOPS
# With their leaves built and their chains stitched, the spare flops and the
# tie nets are kept from repair like the other spares (specification, Spare cells).
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [llength [$leaf getBTerms]] > 0} {
      puts "flow: ERROR spare flop [$inst getName] has no leaf of the tree"
      exit 1
    }
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
set tie_nets 0
foreach net [$block getNets] {
  if {[string match spare_*_tielo [$net getName]]} {
    $net setDoNotTouch 1
    incr tie_nets
  }
}
puts "flow: $spare_flops spare flops on the tree and kept, $tie_nets spare tie nets kept"

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, which propagates the
# clocks and moves the port budgets to the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] report_timing.tcl]
report_stage 4_1_tree
report_sram_clocks 4_1_tree
save_stage 4_1_tree

# TIMING REPAIR
# Setup at the slow corner. Hold is left to the ECO on extracted wires at the
# fast corner (cts(hold_margin) none): the placement estimate here and the
# global route's later padded ends that met hold by 20 ps once extracted.
# With a margin, the hold delay cells are free for this step alone.
repair_timing -setup
if {$cts(hold_margin) ne "none"} {
  unset_dont_use $cts(hold_cells)
  repair_timing -hold -hold_margin $cts(hold_margin)
  set_dont_use $cts(hold_cells)
}
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
report_sram_clocks 4_cts
report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_properties > $build/reports/4_cts_clocks.rpt
report_zones 4_cts

save_stage 4_cts 1
