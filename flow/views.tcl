source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 8_views.sdc
set_propagated_clock [all_clocks]
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/lens_warper_$corner.spef
read_spef $views/lens_warper_$corner.spef

# One corner in this session, so that the model carries only its own delays
write_timing_model -library_name lens_warper_$corner $views/lens_warper_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lens_warper.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/lens_warper.v
}
