source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage gpl
load_stage 2_floorplan

# GLOBAL PLACEMENT
global_placement -timing_driven -virtual_cts -density $place(density)

# SCAN STITCH
run_hook $::env(FLOW_SCAN_STITCH)

# REPORTS
source [file join [file dirname [info script]] report_timing.tcl]
estimate_parasitics -placement
report_stage 3_1_gpl

save_stage 3_1_gpl 1
