# Abakan-QDE fill and final views

source flow/common.tcl
read_db $build/09_4_eco.odb

# Fill every gap in the rows, each with fillers of its neighbours' threshold flavour
# Decap cells are left out, since after routing they can break the spacing to signal wires.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $build/10_final.odb
write_def $build/10_final.def

# Write the netlist without the cells that have no function
set physical {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$instance getMaster] getName]]} {
    lappend physical [[$instance getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build/10_final.v

# Extract the wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_final.spef

# Draw the routed layout
set image $build/10_final.png
gui::show "source flow/layout_image.tcl" false
