# ============================================================================
# vt_choose.tcl
# Threshold swaps chosen by slack in OpenSTA
# ============================================================================

# Run in sta with LIB_FILES (slow corner, RVT included), NETLIST, SPEF_FILE, SDC_FILE, SWAP_FILE
# (out), VT_SWAP_SETUP_MARGIN, VT_SWAP_SETUP_DRIFT and VT_SWAP_SLEW_LIMIT and _SHARE (ps).
# Cells move one threshold flavour slower (SLVT to LVT, LVT to RVT) where every path through
# them keeps the margin at SS. OpenSTA reads the RVT cells as the sign-off timing does; the
# router read paths through them up to 5 ps faster.
set choose_start [clock milliseconds]
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lens_warper
read_spef $::env(SPEF_FILE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set setup_margin $::env(VT_SWAP_SETUP_MARGIN)
set start_wns [sta::worst_slack -max]

# A path with no swapped cell on it, beside it or in its fan-in cone still moves a little
# through the clock pins of swapped registers on its leaves, so only a fall of more than
# VT_SWAP_SETUP_DRIFT under the margin, or under the worst slack at the start, undoes a round.
set ::setup_floor [expr {min($setup_margin, $start_wns) - $::env(VT_SWAP_SETUP_DRIFT)}]
set ::slew_limit [expr {$::env(VT_SWAP_SLEW_SHARE) * $::env(VT_SWAP_SLEW_LIMIT)}]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]

proc slower_flavour {cell_name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $cell_name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $cell_name -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

# Candidates
# Clock buffers and gates stay, so that the tree keeps its skew; so do macros and ties.
# The tree's cells go by their names, as the tree builder and the SRAM clock step give them.
set candidates {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  if {[regexp {^(clkbuf_|sram_clock_buffer)} $name] || [regexp {^(ICG|TIE)} $ref] || [slower_flavour $ref] eq ""} {
    continue
  }
  lappend candidates [list $cell [get_pins -of_objects $cell]]
}
puts "Threshold swap: [llength $candidates] candidate cells"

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

proc slew_in_hand {pins} {
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $::slew_limit} {
      return 0
    }
  }
  return 1
}

proc swap_to {cell ref} {
  set lib_cell [lindex [get_lib_cells */$ref] 0]
  if {$lib_cell eq ""} {
    puts "FAIL no library cell $ref"
    exit 1
  }
  replace_cell $cell $lib_cell
}

# The round's cells on paths under the margin, beside them or, for a path with none of
# them, in its fan-in cone go back. Paths are read in full before any cell changes, because a
# change frees the timer's path objects.
proc revert_on_paths {} {
  set found {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(VT_SWAP_SETUP_MARGIN) \
                  -group_path_count 2000 -endpoint_path_count 1] {
    set names {}
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell]] {
        foreach pin [get_pins -quiet -of_objects $net] {
          set name [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $::swapped_now $name]} {
            lappend names $name
          }
        }
      }
    }
    if {$names eq {} && [get_property $path slack] < $::setup_floor} {
      foreach cell [get_fanin -to [get_property $path endpoint] -flat -only_cells] {
        set name [get_full_name $cell]
        if {$name ne "" && [dict exists $::swapped_now $name]} {
          lappend names $name
        }
      }
    }
    lappend found {*}$names
  }
  set reverted 0
  foreach name [lsort -unique $found] {
    lassign [dict get $::swapped_now $name] cell ref
    swap_to $cell $ref
    dict unset ::swapped_now $name
    incr reverted
  }
  return $reverted
}

# Rounds from the most slack down. Below 75 ps each round kept under 1,600 cells in r11 and took
# minutes of reverts, so the rounds end there.
set swaps [dict create]
foreach threshold {400 300 220 170 140 120 100 85 75} {
  if {$threshold <= $setup_margin} {
    continue
  }
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate cell pins
    set ref [get_property $cell ref_name]
    set target [slower_flavour $ref]
    if {$target ne "" && [cell_slack $pins] >= $threshold && [slew_in_hand $pins]} {
      lappend chosen $cell $ref $target
    }
  }
  set ::swapped_now [dict create]
  foreach {cell ref target} $chosen {
    dict set ::swapped_now [get_full_name $cell] [list $cell $ref]
    swap_to $cell $target
  }
  set tried [dict size $::swapped_now]

  for {set pass 0} {$pass < 20} {incr pass} {
    if {[revert_on_paths] == 0} {
      break
    }
  }
  if {$pass == 20 || [sta::worst_slack -max] < $::setup_floor} {
    puts "Threshold swap: round $threshold ps still under the floor after $pass passes, round undone"
    dict for {name entry} $::swapped_now {
      swap_to {*}$entry
    }
    set ::swapped_now [dict create]
  }
  dict for {name entry} $::swapped_now {
    dict set swaps $name [get_property [lindex $entry 0] ref_name]
  }
  puts [format "Threshold swap: round %d ps, %d tried, %d kept, setup WNS %.1f ps" \
    $threshold $tried [dict size $::swapped_now] [sta::worst_slack -max]]
}

# The list, with the cell's last flavour, and the checks of the result
set table [open $::env(SWAP_FILE) w]
dict for {name ref} $swaps {
  puts $table "$name $ref"
}
close $table
set wns [sta::worst_slack -max]
puts [format "FIGURE vt_swap_cells %d" [dict size $swaps]]
puts [format "FIGURE vt_swap_setup_wns_ps %.1f (%.1f at the start)" $wns $start_wns]
set failed 0
if {$wns < $::setup_floor} {
  puts "FAIL setup WNS [format %.1f $wns] ps under the floor of [format %.1f $::setup_floor] ps"
  set failed 1
}
if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $cap_before} {
  puts "FAIL slew or capacitance violations rose"
  set failed 1
}
puts [format "Threshold swap choice: %.1f s" [expr {([clock milliseconds] - $choose_start) / 1000.0}]]
exit $failed
