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

# A stage is the set of datapath registers that capture the logic of one
# pipeline step. A register whose data input is reached from a register or
# port through buffers and inverters alone only delays a value, and is left
# out. Control registers of the filter are left out by name: valids, counts,
# credits, gaps, open flags, enables, loads, releases, slots, planes, odd and
# last flags, set and compute tags, window fields, signs (negative), lane and
# pair selects and cache addresses (read_*, span_word, row_phase).
set control_pattern {(^|_)(valid|count|credit|gap|open|enable|load|release|slot|plane|odd|last|set|compute|negative|lanes?|pairs?|row_phase)$|^window_|^read_|^span_word$}

# Steps of the filter that load the same logic under separate gates
set step_alias {
  {filter_row cr} tap
  {filter_control luma_weight} weight
  {filter_control chroma_weight} weight
  {filter_column luma} result
  {filter_column key} result
  {filter_column cr} result
  {filter_column pixel} result
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc is_buffer {cell} {
  return [regexp {^(BUF|INV|HB[0-9])} [get_property $cell ref_name]]
}

# True when the data input only repeats another register or a port
proc is_copy {data_pin} {
  global registers
  set pin $data_pin
  while {1} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      return 1
    }
    set cell [get_cells -of_objects $driver]
    if {[dict exists $registers [get_full_name $cell]]} {
      return 1
    }
    if {[regexp {^TIE} [get_property $cell ref_name]]} {
      return 1
    }
    if {![is_buffer $cell]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Clock gate that drives a register, through the clock tree buffers
proc gate_of {clock_pin} {
  set pin $clock_pin
  while {1} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^ICG} [get_property $cell ref_name]]} {
      return $cell
    }
    if {![is_buffer $cell]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Depths at which a multiplier register loads, from the valid bits of its gate
set gate_depths [dict create]
proc load_depths {gate} {
  global gate_depths
  set name [get_full_name $gate]
  if {![dict exists $gate_depths $name]} {
    set depths {}
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    foreach start [get_fanin -to $enable -flat -startpoints_only -only_cells] {
      set start_name [get_full_name $start]
      if {[regexp {valid_q\[([0-9]+)\]} $start_name -> depth]} {
        lappend depths [format %02d $depth]
      } elseif {[regexp {\.start_q} $start_name]} {
        lappend depths 01
      }
    }
    dict set gate_depths $name [join [lsort $depths] +]
  }
  return [dict get $gate_depths $name]
}

# Stage of a register, or nothing for copies, control and other units
proc stage_of {cell data_pin clock_pin} {
  global control_pattern step_alias
  regsub {\$.*$} [get_full_name $cell] {} base
  regsub {\[[0-9]+\]$} $base {} base
  set path [split $base .]
  set leaf [lindex $path end]
  set top [lindex $path 0]
  if {$top ne "u_newton_step" && $top ne "u_filter_path"} {
    return ""
  }
  if {[is_copy $data_pin]} {
    return ""
  }

  # Newton: registers named _N capture the logic of depth N - 1
  if {$top eq "u_newton_step"} {
    set unit [lindex $path end-1]
    if {[string match u_mult_* $unit]} {
      if {$leaf eq "select_odd"} {
        return ""
      }
      set kind [expr {[string match partial* $leaf] ? "partial" : "sum"}]
      set gate [gate_of $clock_pin]
      if {$gate eq ""} {
        return ""
      }
      return "newton [load_depths $gate] $unit $kind"
    }
    if {[regexp {_([0-9]+)$} $leaf -> depth]} {
      return [format "newton %02d" [expr {[scan $depth %d] - 1}]]
    }
    return ""
  }

  # Filter: the step is the clock gate of the register
  if {[llength $path] < 3 || ![regexp {^u_(filter_[a-z]+)} [lindex $path 1] -> kind]} {
    return ""
  }
  regsub {_q$} $leaf {} leaf
  if {[regexp $control_pattern $leaf]} {
    return ""
  }
  set gate [gate_of $clock_pin]
  if {$gate eq "" || ![regexp {\.u_([a-z0-9_]+)_gate\.} [get_full_name $gate] -> step]} {
    return ""
  }
  if {[dict exists $step_alias [list $kind $step]]} {
    set step [dict get $step_alias [list $kind $step]]
  }
  return "$kind $step"
}

set worst [dict create]
set count [dict create]
foreach cell [all_registers -cells] {
  set data_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $data_pin] != 1 || [llength $clock_pin] != 1} {
    continue
  }
  set stage [stage_of $cell $data_pin $clock_pin]
  if {$stage eq ""} {
    continue
  }
  dict incr count $stage
  set slack [get_property $data_pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    continue
  }
  if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
    dict set worst $stage $slack
  }
}

puts [format "  %-40s %8s %9s" stage slack registers]
foreach stage [lsort [dict keys $count]] {
  set slack [expr {[dict exists $worst $stage] ? [format "%8.1f" [dict get $worst $stage]] : "       -"}]
  puts [format "  %-40s %s ps %6d" $stage $slack [dict get $count $stage]]
}

set slacks [dict values $worst]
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
