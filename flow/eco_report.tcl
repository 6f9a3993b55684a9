source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage eco
set ::clock_tree_built 1
load_stage 6_1_eco corners

# EXTRACTED TIMING AND DROP
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_1_eco.spef
read_spef $build/6_1_eco.spef
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] report_timing.tcl]
report_stage 6_1_eco
report_clock_skew > $build/reports/6_1_eco_skew.rpt
report_supply_drop 6_1_eco typical
