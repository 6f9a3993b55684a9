# CLOCK GATE CLONES BY PLACEMENT CLUSTER
# Sourced by flow/cts.tcl on the placed design, before the tree is built
# (specification, Clocking). Each clock gate of core_clk whose registers span
# more than cts(clone_span) um, or number more than cts(clone_sinks), is
# copied once for each cluster of its registers: the clusters come from
# halving the registers at the median of the longer side until each cluster
# fits both bounds. The first cluster keeps the gate as synthesized; each
# other one gets a copy of the same cell with the same clock, enable and test
# enable nets, named after the gate with _cN, that drives a gated net of its
# own (the gated net's name with _cN). Every gate goes to the centre of its
# registers, and the placement is legalized afterwards. A gate then drives a
# compact group, so that the tree builder hangs it among the registers of
# neighbouring gates and the clock paths of a short data path part late.
# Returns the number of copies made.

proc clone_sink_clusters {sinks limit span} {
  # sinks: list of {iterm x y}
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $dx <= $span && $dy <= $span} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clone_sink_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [clone_sink_clusters [lrange $sorted $half end] $limit $span]]
}

proc clone_family_match {name families} {
  foreach pattern $families {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc clone_clock_gates {clock limit span {families {}} {other_span 0}} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock] getNet]
  set gates {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
  set copies 0
  set cloned 0
  foreach gate $gates {
    set gate_span $span
    set split 1
    if {[llength $families] && ![clone_family_match [$gate getName] $families]} {
      if {$other_span <= 0} {
        set split 0
      }
      set gate_span $other_span
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    if {$split} {
      set clusters [clone_sink_clusters $sinks $limit [dbu $gate_span]]
    } else {
      set clusters [list $sinks]
    }
    set index 0
    foreach cluster $clusters {
      set xs [lmap sink $cluster {lindex $sink 1}]
      set ys [lmap sink $cluster {lindex $sink 2}]
      set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_c$index"]
        set net [odb::dbNet_create $block "[$gated getName]_c$index"]
        $net setSigType [$gated getSigType]
        foreach pin {CLK ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$target findITerm GCLK] connect $net
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $target setLocation $x $y
      $target setPlacementStatus PLACED
      incr index
    }
    if {$index > 1} {
      incr cloned
    }
  }
  puts "flow: $cloned of [llength $gates] clock gates of $clock copied by cluster of their registers, $copies copies\
        (at most $limit registers and $span um a side)"
  return $copies
}
