source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage final
set ::clock_tree_built 1
load_stage 5_2_route corners

# FILL
filler_placement $fill(cells)
global_connect
check_placement -verbose

# The layout is written before extraction, which drops the router's patches
save_stage 6_final 1

# PARASITICS
# The trimmed rules hold nothing above M7. The timer reads the written
# parasitics back, since an extraction alone is not handed to it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] report_timing.tcl]
report_stage 6_final
report_clock_skew > $build/reports/6_final_skew.rpt
