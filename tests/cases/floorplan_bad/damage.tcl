# PLACED DESIGN
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# A lookup SRAM turned by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "damage: [$inst getName] turned to R90"
    break
  }
}

# A stub pin moved to the south edge
set bterm [$block findBTerm stub0_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [$box xMin]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
$bpin setPlacementStatus PLACED
puts "damage: stub0_valid moved to the south edge"

# A hard placement blockage in the core
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
odb::dbBlockage_create $block $x $y [expr {$x + 2 * $units}] [expr {$y + 2 * $units}]
puts "damage: hard blockage added"

# A flop inside a chain back to a plain flop, which also cuts the chain
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set feeder ""
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set feeder [[$iterm getInst] getMaster]
    }
  }
  if {$feeder ne "" && [string match SDFH* [$feeder getName]]} {
    set flop $inst
    break
  }
}
set name [$flop getName]
set location [$flop getLocation]
set nets {}
foreach pin {D CLK QN} {
  lappend nets $pin [[$flop findITerm $pin] getNet]
}
odb::dbInst_destroy $flop
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
foreach {pin net} $nets {
  [$flop findITerm $pin] connect $net
}
$flop setLocation {*}$location
$flop setPlacementStatus PLACED
puts "damage: $name is a plain flop again"

write_def $::env(BAD_DEF)
