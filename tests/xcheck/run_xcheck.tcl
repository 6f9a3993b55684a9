# ARGUMENTS
# make gives the simulator's command in XCHECK_SIM, with tmc_xcheck_tb as top,
# and the level in XCHECK_DESIGN (its design file) and XCHECK_HIDDEN. Without
# them the check runs tmc_top at the HIDDEN of its RTL.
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

set design_file design.json
if {[info exists ::env(XCHECK_DESIGN)] && $::env(XCHECK_DESIGN) ne ""} {
  set design_file $::env(XCHECK_DESIGN)
}
set design [json::json2dict [read_text $root/$design_file]]
set top [dict get $design top]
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

# LEVEL
# The RTL runs take HIDDEN as an override of the top, which a netlist has
# built in. The defines stand in a file of their own ahead of the sources.
set defines "`define TMC_XCHECK_TOP $top\n"
set level $top
if {$mode ne "netlist" && [info exists ::env(XCHECK_HIDDEN)] && $::env(XCHECK_HIDDEN) ne ""} {
  if {![string is integer -strict $::env(XCHECK_HIDDEN)]} {
    puts stderr "xcheck: XCHECK_HIDDEN is $::env(XCHECK_HIDDEN), not a number"
    exit 2
  }
  append defines "`define TMC_XCHECK_HIDDEN $::env(XCHECK_HIDDEN)\n"
  append level " at HIDDEN $::env(XCHECK_HIDDEN)"
}
if {$mode eq "netlist" && ![regexp -line "^module $top \\(" [read_text $input]]} {
  puts stderr "xcheck: [file tail $input] has no module $top, the top of $design_file"
  exit 2
}
write_text $work/xcheck_level.sv $defines
set sources [linsert $sources 0 $work/xcheck_level.sv]
puts "xcheck: $mode run of $level"

# INSIDE VIEW
# The RTL runs name the registers through the hierarchy. For the netlist the
# view is written from the netlist itself: its SRAM macros by instance name,
# and every flop whose name starts with u_winner. or u_event_ctrl.count.
proc netlist_view {netlist path} {
  set lookups {}
  set weights {}
  set flops {}
  foreach statement [split [read_text $netlist] ";"] {
    if {![regexp {^\s*(\w+)\s+\\(\S+)\s+\((.*)\)\s*$} $statement -> cell name pins]} {
      continue
    }
    if {[regexp {^u_mlp_array\.g_column\[(\d+)\]\.u_sram\.u_macro$} $name -> column]} {
      lappend weights $column $name
    } elseif {$name eq "u_output_layer.u_sram.u_macro"} {
      lappend weights 8 $name
    } elseif {[regexp {^g_station\[(\d)\]\.u_station\.u_lut_(a|b)\.u_macro$} $name -> station side]} {
      lappend lookups $station [expr {$side eq "b"}] $name
    } elseif {[regexp {^(u_winner\.|u_event_ctrl\.count)} $name] && [regexp {^(DFF|SDF)} $cell]} {
      if {[regexp {\.QN\(} $pins]} {
        set value "~tmc_xcheck_tb.dut.\\$name .QN"
      } elseif {[regexp {\.Q\(} $pins]} {
        set value "tmc_xcheck_tb.dut.\\$name .Q"
      } else {
        error "flop $name of $cell has no Q or QN pin"
      }
      lappend flops [regsub {\$.*$} $name ""] $value
    }
  }
  if {[llength $lookups] != 24 || [llength $weights] < 10 || [llength $flops] == 0} {
    error "[expr {[llength $lookups] / 3}] lookup and [expr {[llength $weights] / 2}] weight SRAMs,\
      [expr {[llength $flops] / 2}] flops of u_winner and u_event_ctrl.count found"
  }

  # The kind of each flop says from when it must be known (ALWAYS, from the
  # first write of its stub entry, from the first update or result load, or
  # while the owned entry under update is read).
  set kinds {}
  set entries {}
  set special {}
  set index 0
  foreach {name value} $flops {
    set entry 0
    if {[regexp {^u_winner\.g_entry\[(\d+)\]\.} $name -> entry]} {
      set kind ENTRY
    } elseif {[regexp {^u_winner\.(update_(entry|score|rank|slot)_q|current_owned_q)} $name]} {
      set kind UPDATE
    } elseif {[regexp {^u_winner\.current_(score|rank)_q} $name]} {
      set kind CURRENT
    } elseif {[regexp {^u_winner\.result_(bank|survive|mask)} $name]} {
      set kind RESULT
    } else {
      set kind ALWAYS
    }
    lappend kinds $kind
    lappend entries $entry
    foreach {pattern key} {{^u_winner\.owned_q\[(\d+)\]$} owned {^u_winner\.update_live_q$} update_live
                           {^u_winner\.current_owned_q$} current_owned {^u_winner\.result_valid$} result_valid} {
      if {[regexp $pattern $name -> bit]} {
        dict set special [expr {$key eq "owned" ? "owned\[$bit\]" : $key}] $index
      }
    }
    incr index
  }
  if {[dict size $special] != 67} {
    error "the netlist lacks some of owned_q, update_live_q, current_owned_q and result_valid of u_winner"
  }

  set count [expr {[llength $flops] / 2}]
  set text "module tmc_xcheck_inside (\n"
  append text "  input  logic clk,\n  input  logic check,\n  input  logic fill,\n"
  append text "  output int   columns,\n  output int   words,\n  output int   probes,\n  output int   findings\n);\n\n"
  append text "  import tmc_xcheck_pkg::*;\n\n"
  append text "  typedef enum byte {ALWAYS, ENTRY, UPDATE, CURRENT, RESULT} kind_e;\n\n"
  append text "  localparam int FLOPS = $count;\n  localparam int REPORTED = 40;\n\n"
  append text "  assign columns = [expr {[llength $weights] / 2 - 1}];\n\n"

  append text "  // SRAM FILL\n  // A backdoor fill of the macro models, as in the RTL view.\n  initial words = 0;\n\n  always @(posedge fill) begin\n"
  append text "    for (int index = 0; index < LOOKUP_WORDS; index++) begin\n"
  foreach {station side name} $lookups {
    append text "      tmc_xcheck_tb.dut.\\$name .memory\[index\] = lookup_word($station, $side, index);\n"
  }
  append text "    end\n    for (int row = 0; row < WEIGHT_WORDS; row++) begin\n"
  foreach {column name} $weights {
    append text "      tmc_xcheck_tb.dut.\\$name .mem\[row\] = weight_word($column, row);\n"
  }
  append text "    end\n"
  append text "    words = 8 * LOOKUP_WORDS + [expr {[llength $weights] / 2}] * WEIGHT_WORDS;\n  end\n\n"

  append text "  // FLOPS\n  logic \[FLOPS-1:0\] value;\n  string names \[FLOPS\];\n"
  append text "  kind_e kinds \[FLOPS\];\n  int entries \[FLOPS\];\n\n"
  set index 0
  foreach {name value} $flops {
    append text "  assign value\[$index\] = $value;\n"
    incr index
  }
  append text "\n  initial begin\n"
  set index 0
  foreach {name value} $flops kind $kinds entry $entries {
    append text "    names\[$index\] = \"$name\";\n    kinds\[$index\] = $kind;\n    entries\[$index\] = $entry;\n"
    incr index
  }
  append text "  end\n\n"

  append text "  // CONDITIONS\n  logic \[63:0\] owned;\n  logic update_live;\n  logic current_owned;\n  logic result_valid;\n\n"
  dict for {key index} $special {
    append text "  assign $key = value\[$index\];\n"
  }
  append text "\n"
  append text [read_text [file join [file dirname [info script]] tmc_xcheck_flops.svh]]
  append text "\nendmodule\n"
  write_text $path $text
}

if {$mode eq "netlist"} {
  set view $work/tmc_xcheck_inside.sv
  if {[catch {netlist_view $input $view} message]} {
    puts stderr "xcheck: no inside view of [file tail $input]: $message"
    exit 2
  }
} else {
  set view $root/tests/xcheck/tmc_xcheck_inside.sv
}
lappend sources $root/tests/xcheck/tmc_xcheck_pkg.sv $view $root/tests/xcheck/tmc_xcheck_tb.sv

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
