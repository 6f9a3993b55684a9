source flow/settings.tcl

# M8 let back into signal routing
set routing(signal) M2-M8

# Core frozen two rows taller than the layout's
set floorplan(frozen_core) [list [lindex $floorplan(frozen_core) 0] [expr {[lindex $floorplan(frozen_core) 1] + 0.54}]]
