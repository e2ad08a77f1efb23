# ============================================================================
# router_setup.tcl
# Router settings of the layout stages
# ============================================================================

# laypnr settings of the layout stages, sourced by the hooks in flow/ through ROUTER_SETUP_TCL

# No cures against switching neighbours: no limit asks for them, and on resets, SRAM inputs and
# wires over the SRAMs they add buffers by the thousand.
set_signoff_parts -noise_cures 0
