# ============================================================================
# light_newton_depth.sdc
# Probe input that leaves Newton depth 12 light
# ============================================================================

# Two cycles for every register loaded at depth 12 (named _13), which no real
# schedule gives. The stage check must then fail on the spread it opens.
set_multicycle_path 2 -setup -to [get_pins -of_objects [get_cells {u_newton_step.u_core.*_13*}] -filter "lib_pin_name == D"]
set_multicycle_path 1 -hold -to [get_pins -of_objects [get_cells {u_newton_step.u_core.*_13*}] -filter "lib_pin_name == D"]
