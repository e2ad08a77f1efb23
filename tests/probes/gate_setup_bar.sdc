# ============================================================================
# gate_setup_bar.sdc
# Probe: one real path held under the setup bar
# ============================================================================

# The worst setup path of release 1.2 at SS in 915 ps instead of the 941.176 ps period (930 ps
# left it at +41.7 ps on release 1.3, whose threshold pass made it faster).
# It keeps a positive slack, so the timing gate must fail on the bar and not on a miss.
set_max_delay 915 -from [get_pins {u_filter_path.u_filter_row1.product0_q[0]$_DFF_P_/CLK}] \
  -to [get_pins {u_filter_path.u_filter_row1.outer_sum_q[18]$_DFF_P_/D}]
