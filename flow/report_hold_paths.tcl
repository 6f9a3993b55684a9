source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage report
load_stage $::env(REPORT_STAGE) corners

# HOLD PATHS OF ONE MODE AT ONE CORNER
# Every endpoint within the margin, one path each, on placement estimates.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
estimate_parasitics -placement
report_checks -path_delay min -corner $::env(REPORT_CORNER) -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(REPORT_MARGIN) -fields {fanout} -digits 1 > $::env(REPORT_OUT)
puts "flow: hold paths of $::env(REPORT_STAGE) in [file tail $::env(REPORT_SDC)] at $::env(REPORT_CORNER) in $::env(REPORT_OUT)"
