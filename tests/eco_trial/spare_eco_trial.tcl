source [file join [file dirname [info script]] .. .. flow setup.tcl]
set ::flow_stage eco_trial
set ::clock_tree_built 1
set out $::env(TRIAL_OUT)
file mkdir $out/reports
load_stage 6_1_eco
set block [ord::get_db_block]

proc wire_length {nets} {
  set total 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr total [$wire getLength]
    }
  }
  return [micron $total]
}

# PLACES BEFORE THE CHANGE
set places [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set wire_before [wire_length [$block getNets]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# FREE PAIRS OF SPARE INVERTERS
# Groups whose two INVx1 are still on their tie net
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_INVx1_0$} [$inst getName] -> group]} {
    continue
  }
  set other [$block findInst ${group}_INVx1_1]
  set group_tie [$block findNet ${group}_tielo]
  if {$other eq "NULL" || $group_tie eq "NULL"} {
    continue
  }
  if {[[$inst findITerm A] getNet] eq $group_tie && [[$other findITerm A] getNet] eq $group_tie} {
    lappend pairs [list $inst $other $group_tie {*}[centre $inst]]
  }
}
if {![llength $pairs]} {
  puts "flow: ERROR eco_trial no spare group has both INVx1 on its tie net"
  exit 1
}

# THE NET
# A register output with one functional load beside the scan chain, whose
# load has at least 500 ps of setup slack at the slow corner on the placement
# estimate, so that the pair's delay (about 31 ps) costs nothing.
# Of those, the one nearest a free pair of spare inverters, measured from the
# middle of the register and its load. The scan input keeps the register's
# own output, so that the chain is untouched.
set trial_slack 500.0               ;# ps
estimate_parasitics -placement
set best_distance inf
foreach register [$block getInsts] {
  if {![string match SDF* [[$register getMaster] getName]] || [string match spare_* [$register getName]]} {
    continue
  }
  set output [$register findITerm QN]
  if {$output eq "NULL" || [set candidate [$output getNet]] eq "NULL" || [llength [$candidate getBTerms]]
      || [$candidate isDoNotTouch]} {
    continue
  }
  set functional {}
  foreach iterm [$candidate getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend functional $iterm
    }
  }
  if {[llength $functional] != 1 || [string match spare_* [[[lindex $functional 0] getInst] getName]]} {
    continue
  }
  set slack [get_property [sta::db_to_sta_pin [lindex $functional 0]] slack_max]
  if {![string is double -strict $slack] || $slack < $trial_slack} {
    continue
  }
  lassign [centre $register] register_x register_y
  lassign [centre [[lindex $functional 0] getInst]] load_x load_y
  set middle_x [expr {($register_x + $load_x) / 2}]
  set middle_y [expr {($register_y + $load_y) / 2}]
  foreach pair $pairs {
    lassign $pair pair_first pair_second pair_tie pair_x pair_y
    set distance [expr {abs($pair_x - $middle_x) + abs($pair_y - $middle_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set net $candidate
      set loads $functional
      set chosen $register
      set first $pair_first
      set second $pair_second
      set tie $pair_tie
      set chosen_slack $slack
    }
  }
}
if {![info exists net]} {
  puts "flow: ERROR eco_trial no register output has one functional load with $trial_slack ps of setup slack"
  exit 1
}
set register $chosen
puts [format "flow: eco_trial net %s (%s QN), %d functional load(s) with %.1f ps of setup slack at the slow corner estimated, spares %s and %s at %.1f um" \
  [$net getName] [$register getName] [llength $loads] $chosen_slack [$first getName] [$second getName] $best_distance]
set touched [list $net $tie]
foreach changed $touched {
  set length_before([$changed getName]) [wire_length [list $changed]]
}

# LOCK
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# THE CHANGE, BETWEEN THE INCREMENTAL GLOBAL ROUTE'S TWO ENDS
global_route -start_incremental

# A kept (dont_touch) instance or net refuses any change of its pins
# (ODB-0369, ODB-0370, ODB-0372), so the keep of the two spares and their tie
# net is lifted for the edit alone.
$tie setDoNotTouch 0
foreach inverter [list $first $second] {
  $inverter setDoNotTouch 0
  [$inverter findITerm A] disconnect
}
set inverted [odb::dbNet_create $block eco_trial_inverted]
set restored [odb::dbNet_create $block eco_trial_restored]
foreach new_net [list $inverted $restored] {
  $new_net setSigType SIGNAL
}
[$first findITerm A] connect $net
[$first findITerm Y] connect $inverted
[$second findITerm A] connect $inverted
[$second findITerm Y] connect $restored
foreach load $loads {
  $load disconnect
  $load connect $restored
}
foreach inverter [list $first $second] {
  $inverter setDoNotTouch 1
}
$tie setDoNotTouch 1
lappend touched $inverted $restored

foreach changed [list $net $tie] {
  odb::dbWire_destroy [$changed getWire]
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $out/reports/trial_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $routing(top) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "flow: eco_trial router violations $violations"

# PLACES AFTER THE CHANGE
# The routers ran with every cell locked. Each instance then gets back its
# placement status of the release, so that the layout differs from it in nets
# and wires alone.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    puts "flow: ERROR eco_trial $name was added"
    incr changed_cells
    continue
  }
  if {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "flow: ERROR eco_trial $name was moved or resized"
    incr changed_cells
  }
  $inst setPlacementStatus [dict get $statuses $name]
}
set count_before [dict size $places]
set count_after [llength [$block getInsts]]
puts [format "flow: eco_trial instances %d before, %d after, %d moved or resized" $count_before $count_after \
  $changed_cells]

# WIRE
set wire_after [wire_length [$block getNets]]
puts [format "flow: eco_trial wire %.3f um before, %.3f um after, %+.3f um" $wire_before $wire_after \
  [expr {$wire_after - $wire_before}]]
foreach changed $touched {
  set name [$changed getName]
  set before [expr {[info exists length_before($name)] ? $length_before($name) : 0.0}]
  puts [format "flow: eco_trial net %s %d pins, wire %.3f um before, %.3f um after" $name \
    [llength [$changed getITerms]] $before [wire_length [list $changed]]]
}

# LAYOUT
write_def $out/trial.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/trial.v
write_db $out/trial.odb

# The timing sessions read the change from here, for the release and the trial alike.
set channel [open $out/change.tcl w]
puts $channel [list set change(register) [$register getName]]
puts $channel [list set change(loads) [lmap load $loads {list [[$load getInst] getName] [[$load getMTerm] getName]}]]
puts $channel [list set change(spares) [list [$first getName] [$second getName]]]
close $channel

# The spare census of the changed layout takes the spares in use from here.
set channel [open $out/used_spares.txt w]
puts $channel [$first getName]
puts $channel [$second getName]
close $channel

if {$violations > 0 || $changed_cells > 0 || $count_before != $count_after} {
  puts "flow: eco_trial FAIL"
  exit 1
}
