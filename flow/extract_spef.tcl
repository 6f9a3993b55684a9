# Parasitics of a saved layout from the open extractor that sign-off runs, for
# the hold sessions of a level whose eco(hold_parasitics) asks for them.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The fast libraries give the units that setRC.tcl is written in. Its via
# resistances are the kit's, which sign-off sets before it extracts.
foreach lib $::env(FLOW_LIBS_FAST) {
  read_liberty $lib
}
source $::env(PLATFORM)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "flow: [file tail $::env(EXTRACT_SPEF)] written by the open extractor from [file tail $::env(EXTRACT_DEF)]"
