# ============================================================================
# global_route_report.tcl
# Timing summary after global routing
# ============================================================================

source [file join [file dirname [info script]] timing_summary.tcl]

# Timing on global routes, and antennas before detailed routing
estimate_parasitics -global_routing
write_timing_summary $::env(REPORTS_DIR)/5_summary.txt "Global route"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_grt_antennas.rpt]
set summary [open $::env(REPORTS_DIR)/5_summary.txt a]
puts $summary "Global route: $antennas nets break antenna rules"
close $summary
