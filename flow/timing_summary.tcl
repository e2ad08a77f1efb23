# ============================================================================
# timing_summary.tcl
# Worst setup and hold slack of a step, one line each
# ============================================================================

# Worst and total slack of setup at the slow corner and of hold at every corner, one line each
proc write_timing_summary {file_name stage} {
  set corners {}
  foreach corner [sta::scenes] {
    lappend corners [$corner name]
  }
  set summary [open $file_name a]
  set slow [lindex $corners 0]
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps (%s)" $stage \
    [sta::worst_slack -max -corner $slow] [sta::total_negative_slack -max -corner $slow] $slow]
  foreach corner $corners {
    append line [format ", hold WNS %.1f ps (%s)" [sta::worst_slack -min -corner $corner] $corner]
  }
  puts $summary $line
  puts $line
  close $summary
}
