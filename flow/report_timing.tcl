# STAGE REPORTS
# Each writes into reports/ and prints its summary lines with "flow:", which
# make shows.

proc stage_cells {} {
  set counts [dict create placed 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 slvt 0 taps 0 fill 0 macros 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts fill
      continue
    }
    dict incr counts placed
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $name]} {
      dict incr counts flops
    } elseif {[string match SDF* $name]} {
      dict incr counts scan_flops
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      dict incr counts buffers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
  }
  dict set counts cell_area $cell_area
  dict set counts macro_area $macro_area
  return $counts
}

proc report_stage {stage} {
  set reports $::build/reports

  # CELLS AND UTILIZATION
  set counts [stage_cells]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  set utilization [expr {100.0 * ([dict get $counts cell_area] + [dict get $counts macro_area]) / $core_area}]
  set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts placed])}]
  set channel [open $reports/${stage}_cells.rpt w]
  dict for {key value} $counts {
    puts $channel [format "%-12s %s" $key $value]
  }
  puts $channel [format "%-12s %.2f" utilization $utilization]
  puts $channel [format "%-12s %.2f" slvt_percent $slvt_share]
  close $channel
  puts [format "flow: %s cells %d (flops %d, scan flops %d, clock gates %d, buffers %d), taps %d, macros %d" \
    $stage [dict get $counts placed] [dict get $counts flops] [dict get $counts scan_flops] \
    [dict get $counts clock_gates] [dict get $counts buffers] [dict get $counts taps] [dict get $counts macros]]
  puts [format "flow: %s cell area %.1f um2, utilization %.2f%%, SLVT %.1f%% of cells" \
    $stage [dict get $counts cell_area] $utilization $slvt_share]

  # TIMING
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  puts [format "flow: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      puts [format "flow: %s %-7s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
  }

  # Worst paths by endpoint, with the cells each passes through
  set channel [open $reports/${stage}_paths.tsv w]
  puts $channel "slack_ps\tstages\tstartpoint\tendpoint"
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set stages 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] == 0 && [get_property $pin direction] eq "output"} {
        incr stages
      }
    }
    puts $channel [format "%.1f\t%d\t%s\t%s" [get_property $path slack] $stages \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $channel
}

# ZONE DENSITY
# Cells are counted in the zone that holds their centre. The free area leaves
# out the macros.
proc report_zones {stage} {
  set zones {}
  set channel [open $::build/2_floorplan.zones.tsv r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] zone lo hi
    lappend zones [list $zone $lo $hi]
  }
  close $channel

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_height [expr {[micron [$core dy]]}]
  foreach entry $zones {
    lassign $entry zone lo hi
    set used($zone) 0.0
    set blocked($zone) 0.0
    set own($zone) 0.0
    set own_inside($zone) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr {([micron [$box xMin]] + [micron [$box xMax]]) / 2.0}]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    set name [$inst getName]
    set home ""
    foreach entry $zones {
      lassign $entry zone lo hi
      foreach pattern $::floorplan(units,$zone) {
        if {[string match $pattern $name]} {
          set home $zone
        }
      }
    }
    foreach entry $zones {
      lassign $entry zone lo hi
      if {$x >= $lo && $x < $hi} {
        if {[$master isBlock]} {
          set blocked($zone) [expr {$blocked($zone) + $area}]
        } else {
          set used($zone) [expr {$used($zone) + $area}]
        }
        if {$home eq $zone && ![$master isBlock]} {
          set own_inside($zone) [expr {$own_inside($zone) + $area}]
        }
      }
    }
    if {$home ne "" && ![$master isBlock]} {
      set own($home) [expr {$own($home) + $area}]
    }
  }
  set channel [open $::build/reports/${stage}_zones.rpt w]
  puts $channel "zone\tx_lo\tx_hi\tcell_area\tfree_area\tdensity\tunit_area\tunit_inside"
  foreach entry $zones {
    lassign $entry zone lo hi
    set free [expr {($hi - $lo) * $core_height - $blocked($zone)}]
    set density [expr {100.0 * $used($zone) / $free}]
    set inside [expr {$own($zone) > 0 ? 100.0 * $own_inside($zone) / $own($zone) : 0.0}]
    puts $channel [format "%s\t%.2f\t%.2f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $zone $lo $hi $used($zone) $free \
      $density $own($zone) $inside]
    puts [format "flow: %s zone %-8s density %5.1f%% of its free area, %5.1f%% of its units' cells inside" \
      $stage $zone $density $inside]
  }
  close $channel
}

# STATIC DROP ESTIMATE
# Cell power comes from the timer at its default activity. Each SRAM takes
# its Liberty power and the specification's 1.2 mW on top, as sign-off counts
# it. The grid is fed only at its supply pins, the ends of the M7 straps, as
# the chip feeds them.
proc report_supply_drop {stage {corner ""}} {
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set volts [expr {$corner eq "" ? $::pdn(volts,slow) : $::pdn(volts,$corner)}]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      sta::with_output_to_variable text {
        report_power -instances [get_cells [$inst getName]] -format json {*}$corner_args
      }
      regexp {"total":\s*([-0-9.eE+]+)} $text -> liberty
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + $::pdn(sram_mw) * 1e-3}] {*}$corner_args
    }
  }
  foreach net {VDD VSS} {
    set sources $::build/reports/${stage}_sources_$net.csv
    set channel [open $sources w]
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" \
          [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]] \
          [micron [expr {min([$box dx], [$box dy])}]] [expr {$net eq "VDD" ? $volts : 0.0}]]
      }
    }
    close $channel
    sta::with_output_to_variable text {
      analyze_power_grid -net $net -vsrc $sources {*}$corner_args \
        -voltage_file $::build/reports/${stage}_drop_$net.csv
    }
    puts $text
    if {[regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> percent]} {
      puts [format "flow: %s static drop on %s %.2f%% of %.2f V, fed at the M7 strap ends" $stage $net $percent $volts]
    }
  }
}

# SRAM CLOCK ARRIVAL
# Each SRAM clock pin against the mean of the register clock pins, at the
# slow corner.
proc report_sram_clocks {stage} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set mean [expr {$total / max(1, $count)}]
  set worst 0.0
  set channel [open $::build/reports/${stage}_sram_clocks.rpt w]
  puts $channel [format "register mean %.1f ps over %d pins" $mean $count]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set arrival [get_property [get_pins "[$inst getName]/$::cts(sram_clock)"] arrival_max_rise]
      puts $channel [format "%-48s %7.1f %+7.1f" [$inst getName] $arrival [expr {$arrival - $mean}]]
      if {abs($arrival - $mean) > abs($worst)} {
        set worst [expr {$arrival - $mean}]
      }
    }
  }
  close $channel
  puts [format "flow: %s register clock mean %.1f ps, SRAM clocks at most %+.1f ps from it" $stage $mean $worst]
}
