source flow/settings.tcl

# M8 let back into signal routing
set routing(signal) M2-M8
