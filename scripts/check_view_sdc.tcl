# Mode SDC of the views on the final database

set corners $::env(QDE_CORNER)
source flow/common.tcl
read_db $build/10_final.odb
read_spef $build/10_final.spef

# Open the controllers' clock gates, as the views stage does
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set_logic_dc [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
}

read_sdc $build/views/qde_$::env(QDE_MODE).sdc
puts "$::env(QDE_MODE) at $corners from $build/views/qde_$::env(QDE_MODE).sdc"
report_worst_slack -max
report_worst_slack -min
report_tns
