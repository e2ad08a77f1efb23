# ============================================================================
# eco_missed_path.sdc
# Probe: a path that no repair can meet
# ============================================================================

# Tile counter to frame flag in 20 ps, far below its routed delay
set_max_delay 20 -from [get_pins {u_filter_path.u_output_packer.tiles_done_q[0]$_DFFE_PP_/CLK}] \
  -to [get_pins {u_filter_path.u_output_packer.frame_done_q$_SDFF_PP0_/D}]
