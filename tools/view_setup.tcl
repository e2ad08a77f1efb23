# ============================================================================
# view_setup.tcl
# Router settings of the view sessions
# ============================================================================

# laypnr settings of the view sessions, sourced by flow/views.tcl through VIEW_SETUP_TCL

# Inputs of a gate that carry one signal are timed one at a time, as OpenSTA and the chip's
# timer take them. Timed as switching together, they moved the AHB arcs of the views by up
# to 19 ps against the routed netlist, which scripts/check_views.tcl reports.
set_joint_inputs 0
