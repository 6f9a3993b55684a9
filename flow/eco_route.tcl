source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage eco_route
run_hook $::env(FLOW_ECO_HOOK)
set stage $::env(ECO_STAGE)
set out $::env(ECO_BUILD)

# SCRATCH SESSION
# The patched layout is read from its DEF into a session of its own. Every
# net that the patch leaves alone is held: its wires become special wires, so
# that the routers keep them as they are. Only the nets of the patch are
# routed, on M2 to M4. The routed wires are then spliced into the patched DEF.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $out/${stage}_patched.def
set block [ord::get_db_block]

set full {}
set branch [dict create]
set anchors [dict create]
set channel [open $out/${stage}_route.tsv]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  lassign $fields name kind
  if {$kind eq "full"} {
    lappend full $name
  } elseif {$kind eq "branch" && [llength $fields] > 2} {
    dict set branch $name [lrange $fields 2 end]
  } elseif {$kind eq "anchor"} {
    dict set anchors $name [lindex $fields 2]
  }
}
close $channel

# HELD WIRES
# Vias of the signal nets are the technology's own, whose shapes are centred
# on the via's origin.
proc hold_wires {net {owner ""}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  if {$owner eq ""} {
    set owner $net
  }
  set swire [odb::dbSWire_create $owner ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        puts "flow: ERROR eco_route [$net getName] has a via that is not the technology's"
        exit 1
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {$name in $full} {
    continue
  }
  if {[dict exists $anchors $name]} {
    set owner [odb::dbNet_create $block ${name}_held]
    $owner setSpecial
    incr shapes [hold_wires $net $owner]
    continue
  }
  incr shapes [hold_wires $net]
  if {[dict exists $branch $name]} {
    continue
  }
  $net setSpecial
  incr held
}
puts "flow: eco_route held $held nets with $shapes shapes"

# BRANCHES
# A net that runs above M4 keeps its wires as special wires, and here keeps
# only its new pins and one old pin, so that the router neither reaches the
# old pins again nor finds them blocked. The router joins the new pins to the
# held wires where it likes. Where the patch names the old pin to branch from,
# the held wires are given to a net of their own, and the branch must start
# at that pin.
foreach {name new_pins} $branch {
  set net [$block findNet $name]
  set anchor NULL
  if {[dict exists $anchors $name]} {
    lassign [split [dict get $anchors $name] /] inst_name pin_name
    set anchor [[$block findInst $inst_name] findITerm $pin_name]
  } else {
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $new_pins} {
        set anchor $iterm
        break
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $anchor && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $new_pins} {
      $iterm disconnect
    }
  }
}

# ROUTE
set_routing_layers -signal M2-M4 -clock M2-M4
global_route
route_patch_nets $out/reports/${stage}_route_drc.rpt M4
puts "flow: eco_route router violations in the scratch session [drt::detailed_route_num_drvs]"
write_def $out/${stage}_routes.def
