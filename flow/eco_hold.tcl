source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage eco
set ::clock_tree_built 1
run_hook $::env(FLOW_ECO_HOOK)
set rules $platform/rcx_patterns.rules
set extract_script [file join [file dirname [info script]] extract_spef.tcl]

# Sign-off's parasitics of a saved stage, from the open extractor in a session
# of its own. Its SPEF replaces the router's extraction. The SDC is read again
# in between, as sign-off does, so that the port budgets count from the mean
# clock arrival on these wires.
proc read_open_parasitics {stage} {
  set spef $::build/$stage.open.spef
  set ::env(EXTRACT_DEF) $::build/$stage.def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_splash -no_init -threads $::env(THREADS) -exit $::extract_script \
    > $::build/logs/$stage.open.log 2>@1
  read_spef $spef
  read_sdc $::env(FLOW_SDC)
  read_spef $spef
}

# FAST CORNER ALONE
# The port budgets count from the mean clock arrival of the corner that is
# timed. With three corners loaded, one reference register serves them all,
# and input hold at the fast corner was seen up to 6 ps kinder than in a
# session of that corner alone, as sign-off times it. Hold at the fast corner
# is therefore repaired once more here, on extracted wires.
foreach lib $::env(FLOW_LIBS_FAST) {
  read_liberty $lib
}
# The first pass starts from the repaired layout, the pass after the slow
# corner's limit repair (flow/eco_limits.tcl) from the layout of the ECO.
set start [expr {[info exists ::env(ECO_HOLD_FROM)] ? $::env(ECO_HOLD_FROM) : "6_1_repair"}]
read_db $build/$start.odb
if {$start ne "6_1_repair"} {
  remove_fillers
}
read_constraints
set_routing_layers -signal $routing(signal) -clock $routing(clock)
extract_for_timing $rules
read_sdc $::env(FLOW_SDC)

if {$eco(hold_parasitics) eq "open"} {
  read_open_parasitics $start
  puts "flow: 6_1_eco hold on the open extractor's parasitics of $start"
}
puts [format "flow: 6_1_eco fast corner alone, hold WNS %.1f ps before repair" [sta::worst_slack -min]]

# Only new and resized cells move, and only their nets are routed again. The
# repair runs only for a miss: once started, it also pads every end that
# meets hold narrowly, which cost about 400 buffers where one end missed.
# The pass after the limit repair mends real misses alone (eco(hold_again)),
# and leaves the layout as it is where there are none.
set margin [expr {$start eq "6_1_repair" ? $eco(hold_margin) : $eco(hold_again)}]
set hold_before [sta::worst_slack -min]
if {$start ne "6_1_repair" && $hold_before >= $margin} {
  puts [format "flow: 6_1_eco no hold repair, %.1f ps against a margin of %.1f ps" $hold_before $margin]
  exit 0
}
if {$hold_before < $margin} {
  global_route -start_incremental
  unset_dont_use $cts(hold_cells)
  # A hold buffer that drives a long net or several loads meets the slew
  # limit here and misses it at the slow corner. The repair therefore keeps
  # the slews of the cells that it adds within the share of the limit that
  # the fast corner reaches when the slow one is at it (eco(fast_slew)).
  if {$eco(fast_slew) ne "none"} {
    set_max_transition $eco(fast_slew) [current_design]
  }
  repair_timing -hold -hold_margin $margin
  set_dont_use $cts(hold_cells)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build/reports/6_1_eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $routing(top) -verbose 1
  puts "flow: 6_1_eco router violations [drt::detailed_route_num_drvs]"
} else {
  puts [format "flow: 6_1_eco no hold repair, %.1f ps against a margin of %.1f ps" $hold_before $margin]
}

# FILL
filler_placement $fill(cells)
global_connect
check_placement -verbose
save_stage 6_1_eco 1

# The layout is written first: extraction drops the router's patches.
if {$eco(hold_parasitics) eq "open"} {
  read_open_parasitics 6_1_eco
} else {
  extract_for_timing $rules
}
puts [format "flow: 6_1_eco fast corner alone, hold WNS %.1f ps after repair" [sta::worst_slack -min]]
