source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage eco_patch
set ::clock_tree_built 1
set base $::env(ECO_BASE)
set stage $::env(ECO_STAGE)
set out $::env(ECO_BUILD)
file mkdir $out/reports

read_libraries
read_db $base.odb
read_constraints
set block [ord::get_db_block]

# PATCH COMMANDS
# A kept (dont_touch) instance or net refuses any change of its pins
# (ODB-0369, ODB-0370, ODB-0372), so the keep is lifted for each edit and
# set again after it. Every net that gains or loses a pin is noted, and so is
# every spare that is taken.
set ::touched [dict create]
set ::taken {}
set ::removed {}
set ::added {}

proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc with_keep_lifted {objects body} {
  set kept {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  uplevel 1 $body
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

proc eco_connect {inst_name pin_name net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "flow: ERROR eco_patch no instance $inst_name"
    exit 1
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    puts "flow: ERROR eco_patch no pin $inst_name/$pin_name"
    exit 1
  }
  set old [$iterm getNet]
  set new [patch_net $net_name]
  with_keep_lifted [list $inst $old $new] {
    if {$old ne "NULL"} {
      $iterm disconnect
      dict set ::touched [$old getName] $old
      lappend ::removed [list [$old getName] $inst_name $pin_name]
    }
    $iterm connect $new
  }
  dict set ::touched $net_name $new
  lappend ::added [list $net_name $inst_name $pin_name]
  if {[string match spare_g* $inst_name] && $inst_name ni $::taken} {
    lappend ::taken $inst_name
  }
}

# A net that runs above M4 gains its branch where the router joins it to its
# held wires, or from the old pin named here.
set ::anchors [dict create]
proc eco_branch_from {net_name pin} {
  dict set ::anchors $net_name $pin
}

# ROUTED LAYERS OF A NET
proc upper_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set name [[$shape getTechVia] getName]
    } else {
      set name [[$shape getTechLayer] getName]
    }
    if {[regexp {^(M[5-9]|VIA[4-9])} $name]} {
      return 1
    }
  }
  return 0
}

# WIRE OF THE BASE LAYOUT
set wire_before 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_before [$wire getLength]
  }
}
puts [format "flow: eco_patch wire of the base layout %.3f um" [micron $wire_before]]

# THE PATCH
foreach patch $::env(ECO_PATCHES) {
  puts "flow: eco_patch patch [file tail $patch]"
  source $patch
}

# NETS TO ROUTE
# A changed net that runs on M2 to M4 alone loses its wires and is routed
# again. A net that reaches M5 or above keeps its wires, so that the masks
# above M4 stay, and gains a branch to each new pin. It must lose no pin,
# since its old wires would still reach that pin.
set channel [open $out/${stage}_route.tsv w]
set failed 0
foreach {name net} $::touched {
  set added_pins [lmap entry $::added {expr {[lindex $entry 0] eq $name ? [join [lrange $entry 1 2] /] : [continue]}}]
  if {[upper_layers $net]} {
    foreach entry $::removed {
      if {[lindex $entry 0] eq $name} {
        puts "flow: ERROR eco_patch $name runs above M4 and loses [join [lrange $entry 1 2] /]"
        set failed 1
      }
    }
    puts $channel [join [list $name branch {*}$added_pins] "\t"]
    if {[dict exists $::anchors $name]} {
      puts $channel [join [list $name anchor [dict get $::anchors $name]] "\t"]
    }
  } else {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $channel [join [list $name full] "\t"]
  }
}
close $channel
if {$failed} {
  exit 1
}
write_def $out/${stage}_patched.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/${stage}_patched.v

set channel [open $out/${stage}_spares_used.txt w]
foreach name [lsort $::taken] {
  puts $channel $name
}
close $channel
puts "flow: eco_patch nets changed [dict size $::touched], spares taken [llength $::taken]"
