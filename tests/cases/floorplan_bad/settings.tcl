source flow/settings.tcl

# M8 let back into signal routing
set routing(signal) M2-M8

# Core frozen two rows taller than the layout's
set floorplan(frozen_core) {316.44 78.03}
