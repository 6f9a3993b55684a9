# GLOBALLY PLACED DESIGN
source [file join [file dirname [info script]] .. .. .. flow setup.tcl]
read_libraries
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# A weight SRAM turned by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "damage: [$inst getName] turned to R90"
    break
  }
}

# A lookup SRAM moved off the site grid
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 13}] $y
    $inst setPlacementStatus FIRM
    puts "damage: [$inst getName] moved 13 database units east"
    break
  }
}

# A cell taken off its supply
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L" && ![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        puts "damage: [$inst getName] taken off VDD"
        break
      }
    }
    break
  }
}

write_db $::env(BAD_DB)
