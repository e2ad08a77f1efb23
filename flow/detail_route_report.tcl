# ============================================================================
# detail_route_report.tcl
# Timing summary after detailed routing
# ============================================================================

source [file join [file dirname [info script]] timing_summary.tcl]

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas.rpt]
set summary [open $::env(REPORTS_DIR)/5_summary.txt a]
puts $summary "Detailed route: $antennas nets break antenna rules"
close $summary
