# ============================================================================
# clone_registers.tcl
# Copies of coefficient and weight registers chosen by placed slack
# ============================================================================

# Coefficient and filter-weight registers, whose loads spread over the strip: the active
# coefficients, their copies in the Newton step, and the horizontal and vertical weights
set clone_patterns {
  {u_param_sync.active_k*}
  {u_param_sync.active_p*}
  {u_newton_step.coef_*}
  {u_filter_path.u_filter_control.weight_luma_q*}
  {u_filter_path.u_filter_control.weight_chroma_q*}
  {u_filter_path.u_filter_control.weight_vertical_q*}
}

proc clone_target {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# k-means with farthest-point seeds, so that the same placement always gives the same clusters
proc cluster_points {points count} {
  set centers [list [lindex $points 0]]
  while {[llength $centers] < $count} {
    set farthest ""
    set farthest_distance -1.0
    foreach point $points {
      set nearest 1e30
      foreach center $centers {
        set nearest [expr {min($nearest, [distance $point $center])}]
      }
      if {$nearest > $farthest_distance} {
        set farthest_distance $nearest
        set farthest $point
      }
    }
    lappend centers $farthest
  }
  for {set round 0} {$round < 20} {incr round} {
    set members {}
    foreach center $centers {
      lappend members {}
    }
    set index 0
    foreach point $points {
      set best 0
      set best_distance 1e30
      set cluster 0
      foreach center $centers {
        set d [distance $point $center]
        if {$d < $best_distance} {
          set best_distance $d
          set best $cluster
        }
        incr cluster
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set moved 0
    set new_centers {}
    foreach center $centers group $members {
      if {[llength $group] == 0} {
        lappend new_centers $center
        continue
      }
      set group_points {}
      foreach member $group {
        lappend group_points [lindex $points $member]
      }
      set new_center [centroid $group_points]
      if {[distance $new_center $center] > 1.0} {
        set moved 1
      }
      lappend new_centers $new_center
    }
    set centers $new_centers
    if {!$moved} {
      break
    }
  }
  set clusters {}
  foreach center $centers group $members {
    if {[llength $group] > 0} {
      lappend clusters [list $center $group]
    }
  }
  return $clusters
}

# Fewest clusters whose loads all lie within the radius of their centre, each under the fanout limit
proc split_loads {points radius fanout_limit} {
  set count [llength $points]
  for {set k 1} {$k <= $count} {incr k} {
    set clusters [cluster_points $points $k]
    set fits 1
    foreach cluster $clusters {
      lassign $cluster center group
      if {[llength $group] > $fanout_limit} {
        set fits 0
      }
      foreach member $group {
        if {[distance [lindex $points $member] $center] > $radius} {
          set fits 0
        }
      }
    }
    if {$fits} {
      return $clusters
    }
  }
  return $clusters
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(CLONE_RADIUS) * $dbu}]
set fanout_limit $::env(CLONE_FANOUT)
set slack_limit $::env(CLONE_SLACK)

estimate_parasitics -placement
set core [$block getCoreArea]

set targets {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [clone_target [$inst getName] $clone_patterns]} {
    lappend targets $inst
  }
}

set report [open $::env(REPORTS_DIR)/3_clones.rpt w]
puts $report [format "%-64s %6s %6s %8s  %s" register before after slack copies]
set kept_registers 0
set copies_made 0
set cloned_registers 0
set largest_left 0
set largest_before 0
foreach inst $targets {
  set name [$inst getName]
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [signal_loads $net]
  set fanout [llength $loads]
  set largest_before [expr {max($largest_before, $fanout)}]
  set points {}
  foreach load $loads {
    lappend points [pin_location $load]
  }

  # Placed slack decides: a register whose paths meet the limit keeps one driver
  set slack [get_property [get_pins -of_objects [get_cells $name] -filter "name == QN"] slack_max]
  if {$fanout < 2 || $slack >= $slack_limit} {
    set largest_left [expr {max($largest_left, $fanout)}]
    incr kept_registers
    puts $report [format "%-64s %6d %6s %8.1f  %s" $name $fanout - $slack "none, slack met"]
    continue
  }
  set clusters [split_loads $points $radius $fanout_limit]
  if {[llength $clusters] < 2} {
    set largest_left [expr {max($largest_left, $fanout)}]
    incr kept_registers
    puts $report [format "%-64s %6d %6s %8.1f  %s" $name $fanout - $slack "none, loads within the radius"]
    continue
  }

  # The original keeps the cluster nearest to where it stands
  set here [pin_location $output]
  set kept 0
  set kept_distance 1e30
  set index 0
  foreach cluster $clusters {
    set d [distance [lindex $cluster 0] $here]
    if {$d < $kept_distance} {
      set kept_distance $d
      set kept $index
    }
    incr index
  }

  set fanouts {}
  set copy_names {}
  set copy 0
  set index 0
  foreach cluster $clusters {
    lassign $cluster center group
    lappend fanouts [llength $group]
    set largest_left [expr {max($largest_left, [llength $group])}]
    if {$index == $kept} {
      incr index
      continue
    }
    incr index
    incr copy
    set copy_name "${name}_clone$copy"
    set clone [odb::dbInst_create $block [$inst getMaster] $copy_name]
    foreach pin {CLK D SE} {
      set pin_net [[$inst findITerm $pin] getNet]
      if {$pin_net ne "NULL"} {
        [$clone findITerm $pin] connect $pin_net
      }
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$copy"]
    [$clone findITerm QN] connect $clone_net
    foreach member $group {
      set load [lindex $loads $member]
      $load disconnect
      $load connect $clone_net
    }

    # Centre of the cluster, kept inside the core
    lassign $center x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$clone getMaster] getWidth], round($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$clone getMaster] getHeight], round($y)))}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $clone
    }
    lappend copy_names $copy_name
    incr copies_made
  }
  incr cloned_registers
  puts $report [format "%-64s %6d %6s %8.1f  %s" $name $fanout [join $fanouts /] $slack [join $copy_names " "]]
}
puts $report ""
puts $report "Registers considered: [llength $targets]"
puts $report "Registers cloned: $cloned_registers"
puts $report "Registers left with one driver: $kept_registers"
puts $report "Slack limit: $slack_limit ps"
puts $report "Copies: $copies_made"
puts $report "Largest fanout before: $largest_before"
puts $report "Largest fanout left: $largest_left"
close $report

# Supply pins of the copies
global_connect

puts "Register clones: $copies_made copies of $cloned_registers registers, largest fanout $largest_before before and $largest_left left"
