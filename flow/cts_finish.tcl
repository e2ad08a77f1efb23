# ============================================================================
# cts_finish.tcl
# After the clock tree: clock edges, scan order, constraints and repair
# ============================================================================

source [file join [file dirname [info script]] clock_report.tcl]

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the clock tree below a port that only buffers drive, each with its driver's output pin
proc buffered_tree_nets {port_name} {
  set root [[[ord::get_db_block] findBTerm $port_name] getNet]
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] "[$inst getName]/[[$output getMTerm] getName]" $inst]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Clock root buffers beside their pins
# The port's driver would otherwise carry the wire to a root in the middle of the tree, which
# gave 62 ps of slew at the root's input at SS. The move shifts every sink of a clock alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {clk_core clk_fabric} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set pin_x [expr {max([$core xMin], ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
      $inst setPlacementStatus PLACED
      puts "Clock tree: root [$inst getName] of $port moved beside its pin"
    }
  }
}
detailed_placement
estimate_parasitics -placement

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own on the branch near its pin whose arrival comes closest to
# SRAM_CLOCK_LEAD ahead of the mean register arrival at the slow corner. The SRAM then meets its
# 50 ps hold through the tree, not through delay cells, and its 25 fF pin loads no register branch.
set block [ord::get_db_block]
set slow [lindex [corner_names] 0]
if {[llength $::sram_clock_pins] > 0} {
  set arrivals {}
  foreach pin [register_clock_pins clk_core] {
    set arrival [rise_arrival $pin clk_core $slow]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]

  set branches {}
  foreach item [buffered_tree_nets clk_core] {
    lassign $item net driver inst
    set arrival [rise_arrival $driver clk_core $slow]
    if {$arrival ne ""} {
      lappend branches [list $net $arrival [inst_centre $inst]]
    }
  }

  set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set buffered {}
  foreach item $::sram_clock_pins {
    lassign $item inst_name pin_name old_net
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set ranked {}
    foreach branch $branches {
      lassign $branch net arrival centre
      lassign $centre x y
      lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $arrival $centre]
    }
    set ranked [lsort -real -index 0 $ranked]
    set nearby {}
    foreach candidate $ranked {
      if {[lindex $candidate 0] <= $::env(SRAM_CLOCK_REACH) || [llength $nearby] < 4} {
        lappend nearby $candidate
      }
    }
    set best ""
    foreach candidate $nearby {
      if {$best eq "" || abs([lindex $candidate 2] - $target) < abs([lindex $best 2] - $target)} {
        set best $candidate
      }
    }
    lassign $best distance net arrival centre

    # The buffer stands halfway from the branch's driver to the SRAM pin, so that neither
    # wire is long enough to slow the edge past the clock slew limit, but never farther than
    # SRAM_CLOCK_BUFFER_REACH from the pin. The east end of the derivative's row has no register
    # branch within 90 um, and a buffer halfway left the SRAM clock slow, so that the clock ECO
    # moved it and shifted that SRAM's clock late after the hold repair (plan section 16.5).
    incr count
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$count"]
    set buffer_net [odb::dbNet_create $block "sram_clock_$count"]
    $buffer_net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isInputSignal]} {
        $buffer_pin connect $net
      } elseif {[$buffer_pin isOutputSignal]} {
        $buffer_pin connect $buffer_net
      }
    }
    $iterm connect $buffer_net
    lassign $centre x y
    set half [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 2}]
    set share [expr {$half > $::env(SRAM_CLOCK_BUFFER_REACH) ? $::env(SRAM_CLOCK_BUFFER_REACH) / ($half * 2) : 0.5}]
    set x [expr {$pin_x + ($x - $pin_x) * $share}]
    set y [expr {$pin_y + ($y - $pin_y) * $share}]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend buffered [list $inst_name $pin_name [$buffer getName] [$net getName] $arrival $distance]
  }
  detailed_placement
  estimate_parasitics -placement
  foreach item $buffered {
    lassign $item inst_name pin_name buffer_name net_name branch_arrival distance
    set arrival [rise_arrival "$inst_name/$pin_name" clk_core $slow]
    puts [format "Clock tree: %s/%s behind %s on %s, %.1f ps against %.1f ps at the registers, %.1f um away" \
      $inst_name $pin_name $buffer_name $net_name $arrival $mean $distance]
  }
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_en and the other nets that case analysis hid before
repair_design_helper

# Setup at the slow corner, hold at both
repair_timing_helper
detailed_placement
estimate_parasitics -placement

write_clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
