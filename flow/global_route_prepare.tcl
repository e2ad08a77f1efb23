# ============================================================================
# global_route_prepare.tcl
# Settings of the router ahead of global routing
# ============================================================================

if {[info exists ::env(ROUTER_SETUP_TCL)]} {
  source $::env(ROUTER_SETUP_TCL)
}
