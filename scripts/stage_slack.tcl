# Run in sta: LIB_FILES, NETLIST, SPEF_FILE, SDC_FILE and SPREAD_LIMIT (ps) come from the environment
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lens_warper
read_spef $::env(SPEF_FILE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Stage of a register, or nothing for control and other units
# Newton registers carry their pipeline depth as a suffix (x2_4), and the shared multipliers have a
# partial-product and a sum register. Filter registers go by unit and register name.
proc stage_of {name} {
  regsub {\$.*$} $name {} base
  regsub {\[[0-9]+\]$} $base {} base
  set path [split $base .]
  set leaf [lindex $path end]
  if {[lindex $path 0] eq "u_newton_step"} {
    if {[string match u_mult_* [lindex $path end-1]]} {
      if {[string match partial* $leaf]} {
        return "newton multiply"
      }
      return "newton sum"
    }
    if {[regexp {_([0-9]+)$} $leaf -> depth]} {
      return [format "newton %02d" $depth]
    }
    return ""
  }
  if {[lindex $path 0] eq "u_filter_path" && [llength $path] > 2} {
    set unit [lindex $path 1]
    if {![regexp {^u_(filter_[a-z]+)} $unit -> kind]} {
      return ""
    }
    regsub {_q$} $leaf {} leaf
    regsub {^(stage[0-9]+)_.*$} $leaf {\1} leaf
    return "$kind $leaf"
  }
  return ""
}

set worst {}
foreach cell [all_registers -cells] {
  set stage [stage_of [get_full_name $cell]]
  if {$stage eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
      dict set worst $stage $slack
    }
  }
}

set slacks [dict values $worst]
foreach stage [lsort [dict keys $worst]] {
  puts [format "  %-32s %8.1f ps" $stage [dict get $worst $stage]]
}
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
puts [format "FIGURE stage_count %d" [llength $slacks]]
puts [format "FIGURE stage_worst_slack_ps %.1f" [tcl::mathfunc::min {*}$slacks]]
puts [format "FIGURE stage_best_slack_ps %.1f" [tcl::mathfunc::max {*}$slacks]]
puts [format "FIGURE stage_slack_spread_ps %.1f" $spread]
if {$spread > $::env(SPREAD_LIMIT)} {
  puts "FAIL stage slack spread [format %.1f $spread] ps over $::env(SPREAD_LIMIT) ps"
  exit 1
}
exit 0
