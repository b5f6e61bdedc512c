# Abakan-QDE hand-off views

# One corner a session, since with several loaded a fast view takes slow delays
set corners $::env(QDE_CORNER)
source flow/common.tcl
read_db $build/10_final.odb
read_spef $build/10_final.spef
set ::clock_tree_built 1
read_constraints constraints/qde_func.sdc
set_propagated_clock [all_clocks]
file mkdir $build/views

# Timing model of the functional mode
write_timing_model -library_name qde_$corners $build/views/qde_$corners.lib

# Abstract of the block, written once
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/qde.lef
}
