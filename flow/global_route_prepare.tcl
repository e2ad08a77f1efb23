if {[info exists ::env(ROUTER_SETUP_TCL)]} {
  source $::env(ROUTER_SETUP_TCL)
}
