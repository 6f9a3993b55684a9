# ARGUMENTS
# make gives the simulator's command in XCHECK_SIM, with tmc_xcheck_tb as top.
package require json

lassign $argv work mode input
set modes {rtl broken netlist}
if {$work eq "" || $mode ni $modes || ($mode ne "rtl" && $input eq "") || ![info exists ::env(XCHECK_SIM)]} {
  puts stderr "usage: XCHECK_SIM=COMMAND tclsh tests/xcheck/run_xcheck.tcl WORK_DIR rtl|broken PATCH|netlist NETLIST"
  exit 2
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set work [file join [pwd] $work]
file mkdir $work
if {$input ne ""} {
  set input [file normalize $input]
  if {![file isfile $input]} {
    puts stderr "xcheck: $input not found"
    exit 2
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set design [json::json2dict [read_text $root/design.json]]
set rtl {}
foreach path [dict get $design files] {
  lappend rtl $root/$path
}
set macros [lsort [glob $root/tb/macros/*.sv]]
set cells [lsort [glob $root/tb/cells/*.sv]]

# SOURCES
switch $mode {
  rtl {
    set sources [concat $rtl $cells $macros]
  }
  broken {
    # The patch is applied to a copy of the RTL, so the sources stay as they are.
    set copy $work/broken
    file delete -force $copy
    foreach path [dict get $design files] {
      file mkdir [file dirname $copy/$path]
      file copy $root/$path $copy/$path
    }
    if {[catch {exec patch -p1 --batch --forward -d $copy -i $input 2>@1} message]} {
      puts stderr "xcheck: [file tail $input] does not apply to the RTL\n$message"
      exit 2
    }
    puts "xcheck: [file tail $input] applied to a copy of the RTL in $copy"
    set sources {}
    foreach path [dict get $design files] {
      lappend sources $copy/$path
    }
    set sources [concat $sources $cells $macros]
  }
  netlist {
    if {![info exists ::env(FLOW_HOME)]} {
      puts stderr "xcheck: FLOW_HOME is not set, so the kit's cell models are not found"
      exit 2
    }
    # The kit models only its RVT cells. The LVT and SLVT cells share their
    # functions, so run-time copies under those names stand in.
    file mkdir $work/cells
    set models {}
    foreach source [lsort [glob $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v]] {
      set text [read_text $source]
      foreach vt {L SL} {
        set model [file join $work cells [string map [list RVT ${vt}VT] [file tail $source]]]
        write_text $model [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt"]
        lappend models $model
      }
    }
    set sources [concat $models $macros [list $input]]
  }
}
lappend sources $root/tests/xcheck/tmc_xcheck_tb.sv

# SIMULATION
set log $work/xcheck_$mode.log
set status [catch {exec {*}$::env(XCHECK_SIM) {*}$sources > $log 2>@1}]
set output [read_text $log]
foreach line [split $output \n] {
  if {[regexp {^xcheck:|XCHECK} $line]} {
    puts $line
  }
}
if {$status || ![string match "*XCHECK PASS*" $output]} {
  puts "xcheck: $mode failed, see $log"
  exit 1
}
