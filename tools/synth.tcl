proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth: $name is not set"
    exit 1
  }
  return $::env($name)
}

set reports [setting SYNTH_REPORTS]
file mkdir $reports

# LIBRARIES
# The first library sets the units (ps, fF). Macro views come last.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_CELL_LIBS]
read_liberty {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]
set_thread_count [setting SYNTH_THREADS]

# SOURCES
set parameters {}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend parameters -parameter $parameter
}
read_rtl -top [setting SYNTH_TOP] {*}$parameters {*}[setting SYNTH_SOURCES]

# Registers pair by name with the RTL, so that the RTL checks and the equivalence
# check see the registers the source declares.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The SDC sources the sign-off helper for its port budgets, so its folder must be readable.
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# An always-enabled clock gate would otherwise be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# BUILD
# SYNTH_LIKE names the choices of an earlier run, whose operators and
# register polarities this run then follows where the text is the same, so
# that the new netlist is easier to prove against that run's layout.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort [setting SYNTH_EFFORT] -stages [setting SYNTH_STAGES] {*}$like

# The choices of this run, for a later run after a small change of the text
report_choices > [setting SYNTH_CHOICES]

# REPORTS
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 20 -group_path_count 5 -fields {fanout cap slew} > $reports/synth_paths.rpt
report_wns -max > $reports/synth_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/synth_drv.rpt

write_netlist [setting SYNTH_NETLIST]
