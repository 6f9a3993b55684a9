source [file join [file dirname [info script]] settings.tcl]

set build    $::env(BUILD)
set platform $::env(PLATFORM)
file mkdir $build/reports

proc read_libraries {} {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
}

proc load_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_constraints
  set_routing_layers -signal $::routing(signal) -clock $::routing(clock)
}

# The database goes last: make takes it as the stage's result.
proc save_stage {name {netlist 0}} {
  write_def $::build/$name.def
  if {$netlist} {
    write_verilog -remove_cells {TAPCELL*} $::build/$name.v
  }
  write_db $::build/$name.odb
}

# Hooks are sourced at global level, as their own scripts expect.
proc run_hook {path} {
  if {![file exists $path]} {
    puts "flow: ERROR hook $path is missing"
    exit 1
  }
  puts "flow: sourcing hook $path"
  uplevel #0 [list source $path]
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
