# ============================================================================
# stage_slack.tcl
# Worst setup slack of each pipeline depth
# ============================================================================

# Run in sta with LIB_FILES, NETLIST, SPEF_FILE, SDC_FILE, SPREAD_LIMIT (ps) and
# STAGE_TABLE (CSV out) from the environment. EXTRA_SDC is read last when set.
# STAGE_REGISTERS, when set, names a CSV that lists every measured register
# with its depths and both slacks. DROP_CHAIN, when set, names a chain pattern
# to leave out, so that a probe can see the check fail on registers without a
# depth. DROP_SCAN_RULE, when set, names a pattern of registers whose scan pins
# are not set aside, so that a probe can see the check fail on registers that
# it skips.
#
# The check fails when the spread of the stage slacks exceeds SPREAD_LIMIT,
# when any measured register has no depth of the schedule, and when it skips a
# register of a unit other than a memory macro because it cannot tell that
# register's one data pin and one clock pin.
#
# Beside each stage's worst slack it gives two internal slacks, over paths
# that start at a register or memory, not at a port: into all registers of
# the stage, and into the registers that load at that depth alone. A stage
# whose internal slack lies outside the window [floor, floor + SPREAD_LIMIT]
# of the stage slacks is listed as such; that list does not fail the check.
if {[info exists ::env(DESIGN_DB)] && $::env(DESIGN_DB) ne ""} {
  # A placed database in the router: ideal clocks and the placement's wire estimate (the
  # layer settings of flow/layer_rc.tcl), to judge a change before the clock tree
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(DESIGN_DB)
  source $::env(LAYER_RC_TCL)
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design lens_warper
  read_spef $::env(SPEF_FILE)
  set clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
  }
  set_propagated_clock [all_clocks]
}

# Valid chains of the schedule
# A chain bit is high in the depth given here. Newton depths count from the
# cycle in which seq_valid pops the guess, filter depths from the issue cycle.
set chains {
  {newton {^u_newton_step\.u_core\.valid_q\[([0-9]+)\]} 0}
  {newton {^u_newton_step\.start_q()$} 1}
  {filter {^u_filter_path\.u_filter_control\.stage_valid_q\[([0-9]+)\]} 1}
  {source {^u_source_map\.valid_input()$} 1}
  {source {^u_source_map\.valid_product()$} 2}
  {source {^u_source_map\.valid_sum()$} 3}
  {source {^u_source_map\.valid_round()$} 4}
}
if {[info exists ::env(DROP_CHAIN)] && $::env(DROP_CHAIN) ne ""} {
  set kept {}
  foreach chain $chains {
    if {![string match $::env(DROP_CHAIN) [lindex $chain 1]]} {
      lappend kept $chain
    }
  }
  if {[llength $kept] == [llength $chains]} {
    puts "FAIL DROP_CHAIN $::env(DROP_CHAIN) matches no chain"
    exit 1
  }
  set chains $kept
}

# Sources of the issue cycle, depth 0
set issue_sources {
  {newton {^u_tile_sequencer\.}}
  {filter {^u_coord_buffer\.|^u_fetch_engine\.}}
  {source {^u_newton_step\.}}
}

proc base_name {name} {
  regsub {\$.*$} $name {} name
  return $name
}

proc register_name {name} {
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc unit_of {name} {
  if {[string match u_newton_step.* $name]} {
    return newton
  }
  if {[string match u_filter_path.* $name]} {
    return filter
  }
  if {[string match u_source_map.* $name]} {
    return source
  }
  return ""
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

# Cell that drives a pin through buffers and inverters, or nothing for a port
proc source_of {pin} {
  while {1} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![is_buffer $cell]} {
      return $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

proc is_held_value {cell} {
  global registers
  return [expr {$cell eq "" || [dict exists $registers [get_full_name $cell]]
                || [regexp {^TIE} [get_property $cell ref_name]]}]
}

proc is_reset {cell} {
  return [expr {$cell ne "" && [regexp {reset[a-z_]*sync\.stage2} [get_full_name $cell]]}]
}

# True when the data input only repeats another register, a port or a tie,
# alone or qualified by the synchronous reset
proc is_copy {data_pin} {
  set cell [source_of $data_pin]
  if {[is_held_value $cell]} {
    return 1
  }
  if {![regexp {^(AND2|NAND2|OR2|NOR2)x} [get_property $cell ref_name]]} {
    return 0
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set resets 0
  set values 0
  foreach input $inputs {
    set source [source_of $input]
    if {[is_reset $source]} {
      incr resets
    } elseif {[is_held_value $source]} {
      incr values
    }
  }
  return [expr {$resets == 1 && $values == 1}]
}

# Clock gate of a register, through the clock tree buffers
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

# Data and clock pins of every register, as the timer sees them: the pins it
# checks against a clock edge, and the clock pins. A scan flop (SDF*) has three
# such data pins. Its D pin is its data pin; SI is the scan input and SE the
# scan enable, which only the shift mode uses, so both are set aside. A register
# left with other than one data pin and one clock pin, such as a memory macro,
# cannot be measured here and is skipped and counted.
set scan_pins {SE SI}
set drop_scan_rule ""
if {[info exists ::env(DROP_SCAN_RULE)]} {
  set drop_scan_rule $::env(DROP_SCAN_RULE)
}
set register_data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict lappend register_data_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

proc pin_names {pins} {
  set names {}
  foreach pin $pins {
    lappend names [get_property $pin lib_pin_name]
  }
  return [lsort $names]
}

# The data pin and clock pin of each register that has one of each
set register_pins [dict create]
set scan_rule_dropped 0
foreach name [dict keys $register_clock_pins] {
  set clocks [dict get $register_clock_pins $name]
  set data {}
  if {[dict exists $register_data_pins $name]} {
    set data [dict get $register_data_pins $name]
  }
  set scan_flop [expr {[llength $data] > 1 && [pin_names $data] eq [lsort [list D {*}$scan_pins]]}]
  if {$scan_flop && $drop_scan_rule ne "" && [string match $drop_scan_rule $name]} {
    incr scan_rule_dropped
    set scan_flop 0
  }
  if {$scan_flop} {
    foreach pin $data {
      if {[get_property $pin lib_pin_name] eq "D"} {
        set data [list $pin]
        break
      }
    }
  }
  if {[llength $data] == 1 && [llength $clocks] == 1} {
    dict set register_pins $name [list [lindex $data 0] [lindex $clocks 0]]
  }
}

if {$drop_scan_rule ne "" && $scan_rule_dropped == 0} {
  puts "FAIL DROP_SCAN_RULE $drop_scan_rule matches no scan flop"
  exit 1
}

# Why a register has no entry in register_pins
proc skip_reason {name} {
  global register_data_pins register_clock_pins
  set reason {}
  foreach {kind table} [list data $register_data_pins clock $register_clock_pins] {
    set pins {}
    if {[dict exists $table $name]} {
      set pins [dict get $table $name]
    }
    set plural [expr {[llength $pins] == 1 ? "" : "s"}]
    if {[llength $pins] > 0 && [llength $pins] <= 4} {
      lappend reason "[llength $pins] $kind pin$plural ([join [pin_names $pins] " "])"
    } else {
      lappend reason "[llength $pins] $kind pin$plural"
    }
  }
  return [join $reason ", "]
}

proc data_pin_of {cell} {
  global register_pins
  set name [get_full_name $cell]
  if {[dict exists $register_pins $name]} {
    return [lindex [dict get $register_pins $name] 0]
  }
  return [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
}

proc clock_pin_of {cell} {
  global register_pins
  set name [get_full_name $cell]
  if {[dict exists $register_pins $name]} {
    return [lindex [dict get $register_pins $name] 1]
  }
  return [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
}

# Depth of a chain bit, or nothing
proc chain_depth {unit name} {
  global chains
  foreach chain $chains {
    lassign $chain chain_unit pattern offset
    if {$chain_unit eq $unit && [regexp $pattern $name -> index]} {
      if {$index eq ""} {
        return $offset
      }
      return [expr {[scan $index %d] + $offset}]
    }
  }
  return ""
}

proc is_issue_source {unit name} {
  global issue_sources
  foreach source $issue_sources {
    lassign $source source_unit pattern
    if {$source_unit eq $unit && [regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Depths at which a register loads, read from its load condition: the enable
# of its clock gate, or its data input on the free clock. Chain bits and issue
# sources in the condition decide. Only without either do the free-clock
# registers of the unit in it count, each one depth after its own loads, since
# stall and credit state would otherwise add depths that no data sees.
set load_cache [dict create]
set open_loads [dict create]
proc load_depths {unit cell} {
  global load_cache open_loads
  set gate [gate_of [clock_pin_of $cell]]
  if {$gate ne ""} {
    set key [get_full_name $gate]
    set to [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  } else {
    set key [get_full_name $cell]
    set to [data_pin_of $cell]
  }
  if {[dict exists $load_cache $key]} {
    return [dict get $load_cache $key]
  }
  if {[dict exists $open_loads $key]} {
    return {}
  }
  dict set open_loads $key 1

  set depths {}
  set held {}
  foreach start [get_fanin -to $to -flat -startpoints_only -only_cells] {
    set name [base_name [get_full_name $start]]
    if {[register_name $name] eq [register_name [base_name [get_full_name $cell]]]} {
      continue
    }
    set depth [chain_depth $unit $name]
    if {$depth ne ""} {
      lappend depths $depth
    } elseif {[is_issue_source $unit $name]} {
      lappend depths 0
    } elseif {[unit_of $name] eq $unit && [gate_of [clock_pin_of $start]] eq ""} {
      lappend held $start
    }
  }
  if {$depths eq ""} {
    foreach start $held {
      foreach depth [load_depths $unit $start] {
        lappend depths [expr {$depth + 1}]
      }
    }
  }

  set depths [lsort -integer -unique $depths]
  dict unset open_loads $key
  dict set load_cache $key $depths
  return $depths
}

# Stages
set worst [dict create]
set endpoint [dict create]
set count [dict create]
set unscheduled {}
set scheduled {}
set skipped {}
set measured 0
set copies 0
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set unit [unit_of $name]
  if {$unit eq ""} {
    continue
  }
  if {![dict exists $register_pins $name]} {
    set data_pins 0
    if {[dict exists $register_data_pins $name]} {
      set data_pins [llength [dict get $register_data_pins $name]]
    }
    lappend skipped [list $name [get_property $cell ref_name] [skip_reason $name] $data_pins]
    continue
  }
  set data_pin [data_pin_of $cell]
  if {[is_copy $data_pin]} {
    incr copies
    continue
  }
  incr measured
  set unit_of_cache($name) $unit
  set slack [get_property $data_pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    puts "FAIL no setup slack at $name"
    exit 1
  }
  set depths [load_depths $unit $cell]
  # A bit of a valid chain that synthesis merged with other logic is no plain copy; it loads
  # one depth before the depth that it marks
  set chain [chain_depth $unit [base_name $name]]
  if {$depths eq "" && $chain ne "" && $chain > 0} {
    set depths [list [expr {$chain - 1}]]
  }
  if {$depths eq ""} {
    lappend unscheduled [list $name $slack]
    continue
  }
  lappend scheduled [list $cell $name $depths $slack]
  foreach depth $depths {
    set stage [format "%s %02d" $unit $depth]
    dict incr count $stage
    # Among equal slacks the first name in order is kept, so that reruns name the same register
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage] ||
        ($slack == [dict get $worst $stage] && [base_name $name] < [dict get $endpoint $stage])} {
      dict set worst $stage $slack
      dict set endpoint $stage [base_name $name]
    }
  }
}

# Skipped registers
# A memory macro has a data pin per address, data and control bit and no depth of its own, so
# it is listed and counted apart; its pins are timed with the rest of the block. Any other
# register that the check cannot measure fails it.
proc report_skipped {} {
  global skipped
  set memories 0
  set others [dict create]
  puts "Registers skipped, without one data pin and one clock pin:"
  foreach entry [lsort -index 0 $skipped] {
    lassign $entry name ref reason data_pins
    puts [format "  %-64s %-24s %s" $name $ref $reason]
    if {$data_pins > 16} {
      incr memories
    } else {
      dict incr others $ref
    }
  }
  puts [format "FIGURE stage_memories_unmeasured %d" $memories]
  puts [format "FIGURE stage_registers_skipped %d" [expr {[llength $skipped] - $memories}]]
  return $others
}

if {[dict size $worst] == 0} {
  report_skipped
  puts "FAIL no stage found"
  exit 1
}

# The spread of plan section 5 is taken over the Newton and filter stages; the source map's
# stages are listed beside them
set slacks {}
dict for {stage value} $worst {
  if {![string match "source *" $stage]} {
    lappend slacks $value
  }
}
set best [tcl::mathfunc::max {*}$slacks]
set least [tcl::mathfunc::min {*}$slacks]
set spread [expr {$best - $least}]
set all_least [tcl::mathfunc::min {*}[dict values $worst]]

# Own slacks: port paths are cut, then the registers of one depth alone are read
set_false_path -from [all_inputs -no_clocks]
set internal [dict create]
set internal_endpoint [dict create]
set alone [dict create]
set alone_endpoint [dict create]
set own_slack [dict create]
foreach entry $scheduled {
  lassign $entry cell name depths slack
  set value [get_property [data_pin_of $cell] slack_max]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    set value ""
  }
  dict set own_slack $name $value
  if {$value eq ""} {
    continue
  }
  foreach depth $depths {
    set stage [format "%s %02d" $unit_of_cache($name) $depth]
    if {![dict exists $internal $stage] || $value < [dict get $internal $stage]} {
      dict set internal $stage $value
      dict set internal_endpoint $stage [base_name $name]
    }
    if {[llength $depths] == 1 &&
        (![dict exists $alone $stage] || $value < [dict get $alone $stage])} {
      dict set alone $stage $value
      dict set alone_endpoint $stage [base_name $name]
    }
  }
}

proc figure_of {table stage} {
  if {[dict exists $table $stage]} {
    return [format %.1f [dict get $table $stage]]
  }
  return ""
}

proc name_of {table stage} {
  if {[dict exists $table $stage]} {
    return [dict get $table $stage]
  }
  return ""
}

set table [open $::env(STAGE_TABLE) w]
puts $table "unit,depth,registers,worst_slack_ps,endpoint,internal_slack_ps,internal_endpoint,alone_slack_ps,alone_endpoint"
puts [format "  %-10s %9s %9s %9s %9s  %s" stage slack registers internal alone endpoint]
set outside {}
foreach stage [lsort [dict keys $worst]] {
  lassign $stage unit depth
  set slack [dict get $worst $stage]
  set internal_value [figure_of $internal $stage]
  set alone_value [figure_of $alone $stage]
  foreach {kind value name} [list internal $internal_value [name_of $internal_endpoint $stage] \
                                  alone $alone_value [name_of $alone_endpoint $stage]] {
    if {$value ne "" && ($value < $least || $value > $least + $::env(SPREAD_LIMIT))} {
      lappend outside [list $stage $kind $value $name]
    }
  }
  puts [format "  %-10s %6.1f ps %9d %9s %9s  %s" $stage $slack [dict get $count $stage] \
          $internal_value $alone_value [dict get $endpoint $stage]]
  puts $table [format "%s,%d,%d,%.1f,%s,%s,%s,%s,%s" $unit [scan $depth %d] [dict get $count $stage] $slack \
                 [dict get $endpoint $stage] $internal_value [name_of $internal_endpoint $stage] \
                 $alone_value [name_of $alone_endpoint $stage]]
}
close $table

if {[info exists ::env(STAGE_REGISTERS)] && $::env(STAGE_REGISTERS) ne ""} {
  set listing [open $::env(STAGE_REGISTERS) w]
  puts $listing "register,unit,depths,slack_ps,internal_slack_ps"
  foreach entry [lsort -index 1 $scheduled] {
    lassign $entry cell name depths slack
    set value [dict get $own_slack $name]
    if {$value ne ""} {
      set value [format %.1f $value]
    }
    puts $listing [format "%s,%s,%s,%.1f,%s" [base_name $name] $unit_of_cache($name) [join $depths " "] $slack $value]
  }
  close $listing
}

puts "Stages whose internal slack lies outside the window of the stage slacks:"
foreach entry $outside {
  lassign $entry stage kind value name
  puts [format "  %-10s %-8s %6.1f ps  %s" $stage $kind $value $name]
}

puts "Registers without a depth of the schedule, not in a stage:"
foreach entry [lsort -index 0 $unscheduled] {
  lassign $entry name slack
  puts [format "  %-64s %8.1f ps" $name $slack]
}

set skipped_others [report_skipped]

puts [format "FIGURE stage_registers_measured %d" $measured]
puts [format "FIGURE stage_registers_copies %d" $copies]
puts [format "FIGURE stage_registers_unscheduled %d" [llength $unscheduled]]
puts [format "FIGURE stage_count %d" [llength $slacks]]
puts [format "FIGURE stage_worst_slack_ps %.1f" $all_least]
puts [format "FIGURE stage_best_slack_ps %.1f" $best]
puts [format "FIGURE stage_slack_spread_ps %.1f" $spread]
puts [format "FIGURE stage_internal_outside %d" [llength $outside]]
set failed 0
if {[llength $unscheduled] > 0} {
  puts "FAIL [llength $unscheduled] measured registers have no depth of the schedule"
  set failed 1
}
if {[dict size $skipped_others] > 0} {
  set counts {}
  dict for {ref number} $skipped_others {
    lappend counts "$number $ref"
  }
  puts "FAIL [join $counts ", "] registers skipped, without one data pin and one clock pin"
  set failed 1
}
if {$spread > $::env(SPREAD_LIMIT)} {
  puts "FAIL stage slack spread [format %.1f $spread] ps over $::env(SPREAD_LIMIT) ps"
  set failed 1
}
exit $failed
