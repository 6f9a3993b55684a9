source [file join [file dirname [info script]] setup.tcl]
set ::flow_stage handoff
read_libraries
read_db $::env(FLOW_FINAL).odb
read_spef $::env(FLOW_FINAL).spef

# LEF ABSTRACT
# Every layer that the block uses is blocked over its whole area, and the
# pins stay open at the edges.
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

# CONSTRAINTS AS APPLIED
# One mode a session, with the port budgets resolved against this layout's
# clock tree, for tools that lack the sign-off procedures.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_MODE_SDC)
write_sdc -digits 2 $::env(ABSTRACT_SDC)
