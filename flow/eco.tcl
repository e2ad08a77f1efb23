# ============================================================================
# eco.tcl
# ECO on the routed layout: clock slew, port drivers, timing repair and routing
# ============================================================================

set eco_start [clock milliseconds]
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] timing_summary.tcl]
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(ROUTER_SETUP_TCL)]} {
  source $::env(ROUTER_SETUP_TCL)
}

# Sign-off's parasitics, extracted by OpenROAD from the routed DEF (plan section 15.5)
source [file join [file dirname [info script]] signoff_parasitics.tcl]

set summary $::env(REPORTS_DIR)/7_eco.txt
file delete $summary
read_signoff_parasitics $::env(RESULTS_DIR)/7_eco_before
write_timing_summary $summary "Routed, before the ECO"

# Repairs on the extracted wires
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] clock_eco.tcl]
source [file join [file dirname [info script]] port_drivers.tcl]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_signoff_parasitics $::env(RESULTS_DIR)/7_eco_after
write_timing_summary $summary "Routed, after the ECO"
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $summary
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $summary

# Both repairs are timed again after the last one, and a miss left stops the stage
set failed 0
foreach scene [sta::scenes] {
  set setup_wns [sta::worst_slack -max -corner [$scene name]]
  set hold_wns [sta::worst_slack -min -corner [$scene name]]
  if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FAIL [$scene name]: setup WNS [format %.1f $setup_wns] ps, hold WNS [format %.1f $hold_wns] ps"
    set failed 1
  }
}
if {$failed} {
  exit 1
}

write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
puts [format "ECO elapsed: %.1f s" [expr {([clock milliseconds] - $eco_start) / 1000.0}]]
