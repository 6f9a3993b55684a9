# INPUTS
# VT_LAYOUT is a DEF, or a Verilog netlist of the top named by DESIGN.
set layout $::env(VT_LAYOUT)
set limit [expr {[info exists ::env(VT_SLVT_LIMIT)] ? $::env(VT_SLVT_LIMIT) : 25.0}]   ;# percent of cells

if {![file isfile $layout]} {
  puts "vt: FAIL $layout not found"
  exit 1
}
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
if {[string match *.v $layout]} {
  read_verilog $layout
  link_design $::env(DESIGN)
} else {
  read_def $layout
}
set block [ord::get_db_block]

# STANDARD CELLS BY THRESHOLD VOLTAGE
# Fill, decap and taps are left out, as in the cell count of the
# specification, and so are the macros.
set physical {CORE_SPACER CORE_WELLTAP}
array set count {SL 0 L 0 R 0 other 0}
set cells 0
set unplaced 0
set slvt_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in $physical} {
    continue
  }
  incr cells
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set name [$master getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    incr count($vt)
  } else {
    incr count(other)
  }
  if {[string match *_SL $name]} {
    dict incr slvt_masters $name
  }
}

# SHARE
if {$cells == 0} {
  puts "vt: FAIL no standard cells in $layout"
  exit 1
}
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "vt: %d standard cells in %s (%d unplaced): SLVT %d, LVT %d, RVT %d, other %d" \
  $cells [file tail $layout] $unplaced $count(SL) $count(L) $count(R) $count(other)]
set ranked [lsort -integer -decreasing -stride 2 -index 1 $slvt_masters]
foreach {name number} [lrange $ranked 0 9] {
  puts "vt:   $number $name"
}
if {$share > $limit} {
  puts [format "vt: FAIL SLVT share %.2f%% above %.2f%%" $share $limit]
  exit 1
}
puts [format "vt: pass SLVT share %.2f%% within %.2f%%" $share $limit]
