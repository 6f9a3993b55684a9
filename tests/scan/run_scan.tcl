# ARGUMENTS
# make gives the simulator's command in SCAN_SIM, with tmc_scan_tb as top and
# specify blocks off.
lassign $argv netlist chains work mode
if {$work eq "" || ![info exists ::env(SCAN_SIM)]} {
  puts stderr "usage: SCAN_SIM=COMMAND tclsh tests/scan/run_scan.tcl NETLIST CHAINS_TSV WORK_DIR \[broken\]"
  exit 2
}
file mkdir $work/cells

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT cells share their
# functions, so run-time copies under those names stand in.
set models {}
foreach source [glob $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v] {
  set channel [open $source]
  set text [read $channel]
  close $channel
  foreach vt {L SL} {
    set copy [file join $work cells [string map [list RVT ${vt}VT] [file tail $source]]]
    set channel [open $copy w]
    puts -nonewline $channel [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt"]
    close $channel
    lappend models $copy
  }
}

# CHAIN LENGTHS
set channel [open $chains]
gets $channel
array set length {}
set first_of {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain clock position instance
  incr length($chain)
  dict lappend first_of $chain $instance
}
close $channel
set plusargs {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {![info exists length($chain)]} {
    puts stderr "scan: chain $chain is missing from $chains"
    exit 1
  }
  lappend plusargs "+chain_length$chain=$length($chain)"
}

# BROKEN CHAIN
# For the test of the test: the scan input of the middle flop of chain 7 is
# tied low in a copy of the netlist, so chain 7 must fail.
if {$mode eq "broken"} {
  set victim [lindex [dict get $first_of 7] [expr {$length(7) / 2}]]
  set escaped "\\[string map {\\ {}} $victim] "
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set at [string first $escaped $text]
  set pin [string first ".SI(" $text $at]
  set end [string first ")" $text $pin]
  if {$at < 0 || $pin < 0} {
    puts stderr "scan: $victim not found in $netlist"
    exit 1
  }
  set text [string replace $text $pin $end ".SI(1'b0)"]
  set netlist $work/broken.v
  set channel [open $netlist w]
  puts -nonewline $channel $text
  close $channel
  puts "scan: scan input of $victim tied low in $netlist"
}

# TOP MODULE
# The netlist holds one module, the level's top, which the testbench takes by
# a define in a file of its own ahead of the sources.
set channel [open $netlist]
set text [read $channel]
close $channel
set tops [regexp -all -inline -line {^module\s+(\w+)} $text]
if {[llength $tops] != 2} {
  puts stderr "scan: $netlist holds [expr {[llength $tops] / 2}] modules, the test needs one"
  exit 1
}
set top [lindex $tops 1]
set channel [open $work/scan_level.sv w]
puts $channel "`define TMC_SCAN_TOP $top"
close $channel
puts "scan: top $top, [array size length] chains"

# SIMULATION
set root [file normalize [file join [file dirname [info script]] .. ..]]
set sources [concat $models [glob $root/tb/macros/fakeram*.sv] [list $netlist $work/scan_level.sv $root/tests/scan/tmc_scan_tb.sv]]
set log $work/scan[expr {$mode eq "broken" ? "_broken" : ""}].log
set status [catch {exec {*}$::env(SCAN_SIM) {*}$sources {*}$plusargs > $log 2>@1}]
set channel [open $log]
set output [read $channel]
close $channel
foreach line [split $output \n] {
  if {[regexp {^chain \d+|SCAN} $line]} {
    puts $line
  }
}
if {$status || ![string match "*SCAN PASS*" $output]} {
  puts "scan: failed, see $log"
  exit 1
}
