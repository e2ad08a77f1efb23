# ============================================================================
# views.tcl
# Hand-off views of the routed block, one session a corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1

# Hand-off constraints, written out resolved so that they stand without the flow
if {$corner eq "shift"} {
  load_design 6_final.odb 8_views_shift.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/lens_warper_shift.sdc
  exit
}
load_design 6_final.odb 8_views_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_SETUP_TCL)]} {
  source $::env(VIEW_SETUP_TCL)
}

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/lens_warper_$corner.spef
read_spef $views/lens_warper_$corner.spef

# One corner in this session, so that the model carries only its own delays
write_timing_model -library_name lens_warper_$corner $views/lens_warper_$corner.lib

if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/lens_warper_func.sdc
  write_abstract_lef -bloat_occupied_layers $views/lens_warper.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/lens_warper.v
}
