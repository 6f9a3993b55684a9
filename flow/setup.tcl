source [file join [file dirname [info script]] settings.tcl]

set build    $::env(BUILD)
set platform $::env(PLATFORM)
file mkdir $build/reports

proc read_libraries {} {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# From the clock tree on, setup is repaired at the slow corner and hold at
# every corner. The SRAM views are typical only and serve all three.
set corners {slow typical fast}
proc read_corner_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    set libraries [dict get {slow FLOW_LIBS typical FLOW_LIBS_TYPICAL fast FLOW_LIBS_FAST} $corner]
    foreach lib $::env($libraries) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
}

proc load_stage {name {timing slow}} {
  if {$timing eq "corners"} {
    read_corner_libraries
  } else {
    read_libraries
  }
  read_db $::build/$name.odb
  read_constraints
  set_routing_layers -signal $::routing(signal) -clock $::routing(clock)
}

# The database goes last: make takes it as the stage's result.
proc save_stage {name {netlist 0}} {
  write_def $::build/$name.def
  if {$netlist} {
    write_verilog -remove_cells {TAPCELL* FILLER*} $::build/$name.v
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
