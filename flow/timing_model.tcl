source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage handoff

# ONE CORNER
# With several corners loaded, the fast view would take the slow corner's
# clock to output, which hides hold misses at the chip level.
set corner $::env(MODEL_CORNER)
foreach lib $::env([dict get {slow FLOW_LIBS typical FLOW_LIBS_TYPICAL fast FLOW_LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_db $::env(FLOW_FINAL).odb
read_spef $::env(FLOW_FINAL).spef

# The constraints come without set_driving_cell, whose cell delay the model
# would otherwise count into every input arc.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name $::env(DESIGN)_$::env(MODEL_NAME) -cell_name $::env(DESIGN) $::env(MODEL_OUT)
