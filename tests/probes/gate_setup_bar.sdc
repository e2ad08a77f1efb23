# ============================================================================
# gate_setup_bar.sdc
# Probe: one real path held under the setup bar
# ============================================================================

# The worst setup path into outer_sum_q[18] of filter row 1 of the 1.2 GHz grade, +38.1 ps at
# SS, in 805 ps instead of the 833.333 ps period, which leaves it about +10 ps. It keeps a
# positive slack, so the timing gate must fail on the +20 ps bar and not on a miss.
set_max_delay 805 -from [get_pins {u_filter_path.u_filter_row1.product0_q[1]$_DFF_P_/CLK}] \
  -to [get_pins {u_filter_path.u_filter_row1.outer_sum_q[18]$_DFF_P_/D}]
