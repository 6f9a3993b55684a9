# Clock gates and their copies in a layout database: clock, enable and test
# enable traced back through buffers to their logical source, and the sinks
# behind each gated net. REVIEW_DB names the database without .odb.
read_db $::env(REVIEW_DB).odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Source of a net through buffers alone: a port name or instance/pin, and
# the buffers passed
proc source_of {net} {
  set buffers 0
  set ::inversions 0
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port:[[lindex [$net getBTerms] 0] getName]/inv[expr {$::inversions % 2}] $buffers]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list undriven:[$net getName] $buffers] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[regexp {^INV} $master]} {
      incr buffers
      incr ::inversions
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list [$inst getName]/[[$driver getMTerm] getName]/inv[expr {$::inversions % 2}] $buffers]
  }
}

# Registers and other clock pins below a gated net, through buffers
proc sinks_below {net} {
  set registers 0
  set other {}
  set queue [list $net]
  set nets 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr nets
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|ASYNC)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } else {
        lappend other [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  list $registers $nets $other
}

set out [open $::env(REVIEW_OUT) w]
puts $out "gate\tmaster\tclk_source\tena_source\tena_net\tse_source\tse_buffers\tregisters\tgated_nets\tother_sinks"
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICG} $master]} continue
  lassign [source_of [[$inst findITerm CLK] getNet]] clk_source
  lassign [source_of [[$inst findITerm ENA] getNet]] ena_source
  lassign [source_of [[$inst findITerm SE] getNet]] se_source se_buffers
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    lassign {0 0 NONE} registers nets other
  } else {
    lassign [sinks_below $gclk] registers nets other
  }
  puts $out [join [list [$inst getName] $master $clk_source $ena_source [[[$inst findITerm ENA] getNet] getName] \
    $se_source $se_buffers $registers $nets [join $other ,]] "\t"]
  dict incr counts "se $se_source"
}
close $out
dict for {key count} $counts { puts "review: $key $count" }

# Every register clock pin traced to its port through buffers, inverters and gates
set roots [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC)} $master]} continue
  set net [[$inst findITerm CLK] getNet]
  set gates 0
  set root ""
  while {$root eq ""} {
    if {$net eq "NULL"} { set root none; break }
    if {[llength [$net getBTerms]] > 0} { set root [[lindex [$net getBTerms] 0] getName]; break }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { set root undriven; break }
    set d [$driver getInst]
    set dm [[$d getMaster] getName]
    if {[regexp {^ICG} $dm]} { incr gates; set net [[$d findITerm CLK] getNet] } \
    elseif {[regexp {^(BUF|INV|HB)} $dm]} { set net [[$d findITerm A] getNet] } \
    else { set root "logic:$dm"; break }
  }
  set se_pin [$inst findITerm SE]
  set se [expr {$se_pin eq "NULL" ? "no_SE_pin" : [lindex [source_of [$se_pin getNet]] 0]}]
  dict incr roots "$root gates=$gates se=$se"
}
dict for {key count} $roots { puts "review: register clock $key $count" }
