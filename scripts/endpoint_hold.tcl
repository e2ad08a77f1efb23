# ============================================================================
# endpoint_hold.tcl
# Router's hold slack of every endpoint, one corner
# ============================================================================

# Run in the router with LIB_FILES, DESIGN_DB, SDC_FILE, RCX_RULES, CORNER and HOLD_TABLE (TSV
# out) from the environment, and optionally ROUTER_SETUP_TCL and SPEF_FILE. Timing is the
# router's own, on SPEF_FILE where it is given and on its own extraction otherwise.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {LIB_FILES DESIGN_DB SDC_FILE RCX_RULES CORNER HOLD_TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(LIB_FILES) [list $::env(DESIGN_DB) $::env(SDC_FILE) $::env(RCX_RULES)]] {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$::env(CORNER): cannot read $path"
  }
}

# Design and extraction
if {[catch {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(DESIGN_DB)
  if {[info exists ::env(ROUTER_SETUP_TCL)] && $::env(ROUTER_SETUP_TCL) ne ""} {
    source $::env(ROUTER_SETUP_TCL)
  }

  # The router's own extractor gives about 14% more wire capacitance than sign-off's on this
  # layout, which made most of its hold optimism, so the repairs now time sign-off's parasitics.
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    set spef $::env(SPEF_FILE)
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(HOLD_TABLE)].spef
    write_spef $spef
  }
  read_spef $spef

  # Port budgets from the built tree
  # The SDC places each port's budget at the register nearest the mean clock arrival, which it
  # finds only once the tree is marked built and the wires are read.
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} error]} {
  fail "$::env(CORNER): design not loaded: [lindex [split $error \n] 0]"
}

# Every endpoint, port paths included
set table [open $::env(HOLD_TABLE) w]
puts $table "endpoint\tslack_ps\tstartpoint\tport_path"
set count 0
set worst ""
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set port_path [expr {[get_property $start is_port] || [get_property $end is_port]}]
  puts $table [format "%s\t%.3f\t%s\t%d" [get_full_name $end] $slack [get_full_name $start] $port_path]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  incr count
}
puts $table "end\t$count"
close $table
if {$count == 0} {
  fail "$::env(CORNER): no hold endpoint is timed"
}
puts [format "FIGURE router_hold_%s_endpoints %d" $::env(CORNER) $count]
puts [format "FIGURE router_hold_%s_wns_ps %.2f" $::env(CORNER) $worst]
