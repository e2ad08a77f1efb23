# ============================================================================
# report_place.tcl
# Timing report after detailed placement
# ============================================================================

# Slow-corner timing

set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
set summary_file $::env(REPORTS_DIR)/3_place_summary.txt
set block [ord::get_db_block]

estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $report_file
report_checks -path_delay max -corner slow -group_path_count 50 -format end -digits 1 >> $report_file

# Cell mix
set cells 0
set slvt_cells 0
set scan_flops 0
set plain_flops 0
set clock_gates 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL $name]} { incr slvt_cells }
  if {[string match SDF* $name]} { incr scan_flops }
  if {[string match DFF* $name]} { incr plain_flops }
  if {[string match ICG* $name]} { incr clock_gates }
}

# Start, end and cells of a path
proc path_summary {path} {
  set points [get_property $path points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property [lindex $points end] pin]]
  set instances {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $instances $instance] < 0} {
      lappend instances $instance
    }
  }
  list $start $end [expr {[llength $instances] - 1}]
}

# Unit of an instance: its top-level instance, or the unit inside the filter path
proc unit_of {name} {
  set path [split $name .]
  if {[llength $path] == 1} {
    return (top)
  }
  if {[lindex $path 0] eq "u_filter_path" && [llength $path] > 2} {
    return [join [lrange $path 0 1] .]
  }
  lindex $path 0
}

set summary [open $summary_file w]
puts $summary [format "Worst setup slack (slow, func): %.1f ps" [sta::worst_slack -max -corner slow]]
puts $summary [format "Total negative slack (slow, func): %.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "Cells: %d, area %.1f um2, SLVT %d (%.1f%%)" $cells $cell_area $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
puts $summary "Scan flops: $scan_flops, other flops: $plain_flops, clock gates: $clock_gates"
puts $summary "Worst paths (slack ps, cells, unit of the end, start, end):"
set ranked {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1] {
  lappend ranked [list [get_property $path slack] $path]
}
foreach item [lrange [lsort -real -index 0 $ranked] 0 9] {
  lassign $item slack path
  lassign [path_summary $path] start end depth
  puts $summary [format "  %8.1f %3d  %-28s %s -> %s" $slack $depth [unit_of $end] $start $end]
}
close $summary
