# ============================================================================
# vt_swap.tcl
# Threshold swap on the routed layout by slack
# ============================================================================

# Cells move one threshold flavour slower (SLVT to LVT, LVT to RVT) where every path through
# them keeps VT_SWAP_SETUP_MARGIN at the slow corner on extracted wires. The flavours share
# footprint and pins, so placement and wires stay as they are.

set swap_start [clock milliseconds]
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] timing_summary.tcl]
load_design 6_eco.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Sign-off's parasitics, extracted by OpenROAD from the routed DEF (plan section 15.5)
source [file join [file dirname [info script]] signoff_parasitics.tcl]
read_signoff_parasitics $::env(RESULTS_DIR)/9_vt_swap

set summary $::env(REPORTS_DIR)/9_vt_swap.txt
file delete $summary
write_timing_summary $summary "Before the swap"
set slow [lindex [sta::scenes] 0]
set setup_margin $::env(VT_SWAP_SETUP_MARGIN)

# The router's timing also reads neighbours that switch in a path's window, so a path with no
# swapped cell on it, beside it or in its fan-in cone can still move. Only a fall of more than
# VT_SWAP_SETUP_DRIFT under the margin, or under the worst slack at the start, undoes a round.
# The floor never falls under VT_SWAP_SETUP_BAR, the release's setup bar at SS, since the
# router now times sign-off's own parasitics and keeps no cushion over them.
set ::setup_floor [expr {max($::env(VT_SWAP_SETUP_BAR),
  min($setup_margin, [sta::worst_slack -max -corner [$slow name]]) - $::env(VT_SWAP_SETUP_DRIFT))}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set slew_share $::env(VT_SWAP_SLEW_SHARE)
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
set block [ord::get_db_block]

# Candidates
# Clock buffers and gates stay, so that the tree keeps its skew; so do macros, ties, spare
# gates and physical cells.
proc slower_flavour {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

# Cells on paths from the data inputs and to the outputs, their launching and capturing
# registers included, keep their threshold, so that the port timing that the views give the chip
# is that of the built flavours. With these cells at RVT, the slow view of the first release 1.2
# layout stood 1.81 ps off the routed netlist on an AHB read data output, against 1.51 ps in
# release 1.1 (runs/r12_clock_eco.rst).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# The test-mode inputs, held by case analysis in both modes of sign-off (constraints/func.sdc,
# shift.sdc) and left free in the flow, reach every scan register and are no data paths.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -exact $clock_ports $name] < 0 && [lsearch -exact $::env(VT_SWAP_TEST_PORTS) $name] < 0} {
    lappend data_inputs $port
  }
}
set interface_cells [dict create]
foreach cell [concat [get_fanin -to [all_outputs] -flat -only_cells] [get_fanout -from $data_inputs -flat -only_cells]] {
  dict set interface_cells [get_full_name $cell] 1
}
puts "Threshold swap: [dict size $interface_cells] cells on port paths keep their threshold"

set candidates {}
foreach cell [get_cells *] {
  if {[dict exists $interface_cells [get_full_name $cell]]} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TIE* [$master getName]]} {
    continue
  }
  # Spare gates are held, so that a later metal fix finds them as placed
  if {[$inst isDoNotTouch]} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {!$clock_cell && [slower_flavour [$master getName]] ne ""} {
    lappend candidates [list $inst [get_pins -of_objects $cell]]
  }
}
puts "Threshold swap: [llength $candidates] candidate cells"

# Worst setup slack over a cell's pins, and whether its outputs have slew to spare
proc cell_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slew_in_hand {pins share} {
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $share * $::data_slew_limit} {
      return 0
    }
  }
  return 1
}

proc swap_to {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 911 "No master $master_name for [$inst getName]."
  }
  $inst swapMaster $master
}

# Cells of this round on the worst paths below the margin go back. The paths are read in full
# before any cell changes, because a swap frees the timer's path objects.
proc revert_on_paths {delay margin floor} {
  set paths [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 2000 -endpoint_path_count 1]
  set found {}
  set stuck {}
  foreach path $paths {
    set names {}
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set name [get_full_name $cell]
      if {[dict exists $::swapped_now $name]} {
        lappend names $name
      }

      # A path's delay also follows its cells' other inputs and its nets' other loads
      foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell]] {
        foreach pin [get_pins -quiet -of_objects $net] {
          set neighbour [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $::swapped_now $neighbour]} {
            lappend names $neighbour
          }
        }
      }
    }
    if {$names eq {} && [get_property $path slack] < $floor} {
      set endpoint [get_property $path endpoint]
      lappend stuck [format "%s %.1f ps" [get_full_name $endpoint] [get_property $path slack]]

      # Else the round's cells anywhere in the endpoint's fan-in cone go back
      foreach cell [get_fanin -to $endpoint -flat -only_cells] {
        set name [get_full_name $cell]
        if {$name eq ""} {
          continue
        }
        if {[dict exists $::swapped_now $name]} {
          lappend names $name
        }
      }
    }
    lappend found {*}$names
  }
  set reverted 0
  foreach name [lsort -unique $found] {
    swap_to [$::block findInst $name] [dict get $::swapped_now $name]
    dict unset ::swapped_now $name
    incr reverted
  }
  return [list [llength $paths] $reverted [llength $stuck]]
}

set ::data_slew_limit $::env(VT_SWAP_SLEW_LIMIT)
set thresholds {400 300 220 170 140 120 100 85 75 65 58 52 47 43 40}
set total 0
foreach threshold $thresholds {
  if {$threshold <= $setup_margin} {
    continue
  }
  # Chosen on the timing before the round, then swapped together
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate inst pins
    set target [slower_flavour [[$inst getMaster] getName]]
    if {$target ne "" && [cell_slack $pins] >= $threshold && [slew_in_hand $pins $slew_share]} {
      lappend chosen $inst $target
    }
  }
  set ::swapped_now {}
  foreach {inst target} $chosen {
    dict set ::swapped_now [$inst getName] [[$inst getMaster] getName]
    swap_to $inst $target
  }
  set tried [dict size $::swapped_now]

  # Setup back to the margin, then hold back to its margin where the round took it below
  for {set pass 0} {$pass < 20} {incr pass} {
    lassign [revert_on_paths max $setup_margin $::setup_floor] paths reverted stuck
    if {$reverted == 0} {
      break
    }
  }
  if {$reverted > 0 || [sta::worst_slack -max -corner [$slow name]] < $::setup_floor} {
    puts "Threshold swap: round $threshold ps still under the floor after $pass passes, round undone"
    dict for {name master_name} $::swapped_now {
      swap_to [$block findInst $name] $master_name
    }
    set ::swapped_now {}
  }
  set hold_reverted 0
  foreach scene [sta::scenes] {
    if {[sta::worst_slack -min -corner [$scene name]] < $hold_margin} {
      lassign [revert_on_paths min $hold_margin -1e30] paths reverted stuck
      incr hold_reverted $reverted
    }
  }
  set kept [dict size $::swapped_now]
  incr total $kept
  puts [format "Threshold swap: round %d ps, %d tried, %d kept, %d reverted for hold, setup WNS %.1f ps" \
    $threshold $tried $kept $hold_reverted [sta::worst_slack -max -corner [$slow name]]]
}

# Flavour count and the checks of the result
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
write_timing_summary $summary "After the swap"
set report [open $summary a]
puts $report "Cells swapped: $total"
puts $report "Flavours after the swap: $flavours"
puts $report "Slew violations: $slew_before before, $slew_after after"
puts $report "Capacitance violations: $cap_before before, $cap_after after"
close $report

set failed 0
set setup_wns [sta::worst_slack -max -corner [$slow name]]
if {$setup_wns < $::setup_floor} {
  puts "FAIL setup WNS [format %.1f $setup_wns] ps under the floor of [format %.1f $::setup_floor] ps"
  set failed 1
}
foreach scene [sta::scenes] {
  set hold_wns [sta::worst_slack -min -corner [$scene name]]
  if {$hold_wns < 0} {
    puts "FAIL hold WNS [format %.1f $hold_wns] ps at [$scene name]"
    set failed 1
  }
}
if {$slew_after > $slew_before || $cap_after > $cap_before} {
  puts "FAIL slew or capacitance violations rose ($slew_before to $slew_after, $cap_before to $cap_after)"
  set failed 1
}
if {$failed} {
  exit 1
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "Threshold swap elapsed: %.1f s" [expr {([clock milliseconds] - $swap_start) / 1000.0}]]
