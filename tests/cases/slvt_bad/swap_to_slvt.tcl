# PLACED DESIGN
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(VT_LAYOUT)
set block [ord::get_db_block]
set db [ord::get_db]

# LVT CELLS TO THEIR SLVT TWINS
# Cells are swapped in database order until SLVT holds 26% of the standard
# cells, one point over the limit, so the check must fail on a narrow miss.
set physical {CORE_SPACER CORE_WELLTAP}
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in $physical} {
    continue
  }
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set wanted [expr {int(ceil(0.26 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && $twin ne "" && [$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}
puts "damage: $swapped cells swapped to SLVT, $slvt of [llength $cells] now SLVT"
write_def $::env(BAD_DEF)
