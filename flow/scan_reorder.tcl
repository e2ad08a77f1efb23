# ============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf and parent after the tree
# ============================================================================

# Scan chains reordered by clock leaf once the tree is built
# A shift path between two flops of one leaf net sees almost no skew and meets hold
# through the flop's own clock-to-output. Between leaves it needs delay cells, so each
# chain visits the flops of a leaf in one run. Chain membership and ends are kept.

# Scan inputs and ports that a net reaches through buffers and inverters
proc scan_reach {net} {
  set found {}
  set ports {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $ports]
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Clock net that feeds the driver of a leaf net
proc parent_of {leaf} {
  set net [[ord::get_db_block] findNet $leaf]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        return [[$input getNet] getName]
      }
    }
  }
  return ""
}

# Repair may have put a buffer or an inverter pair between two links, so the search
# passes through both.
# Flops of one leaf, nearest first from a starting point
proc nearest_order {flops start} {
  set left $flops
  set ordered {}
  set here $start
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $left {
      lassign [flop_centre $flop] x y
      set d [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend ordered $flop
    set here [flop_centre $flop]
    set left [lreplace $left $best $best]
  }
  return $ordered
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    lassign [scan_reach $net] next ports
    if {[lsearch -exact $ports "scan_out\[$chain\]"] >= 0} {
      break
    }
    if {[llength $next] != 1} {
      utl::error FLW 941 "Scan chain $chain: [llength $next] scan inputs follow net [$net getName]."
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      utl::error FLW 942 "Scan chain $chain does not reach its output."
    }
  }
  return $flops
}

proc leaf_links {flops} {
  set same 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[leaf_of [lindex $flops $index]] eq [leaf_of [lindex $flops [expr {$index - 1}]]]} {
      incr same
    }
  }
  return $same
}

set block [ord::get_db_block]
set same_before 0
set same_after 0
set links 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set flops [trace_chain $chain]
  set count [llength $flops]
  incr links [expr {$count - 1}]
  incr same_before [leaf_links $flops]

  # Leaves in the order the chain first reaches them, the last flop's leaf at the end
  set last [lindex $flops end]
  set members [dict create]
  set positions [dict create]
  set index 0
  foreach flop $flops {
    set leaf [leaf_of $flop]
    if {$flop ne $last} {
      dict lappend members $leaf $flop
    }
    dict lappend positions $leaf $index
    incr index
  }

  # Leaves of one parent follow each other, so that a link between two leaves
  # shares the most tree
  set parents [dict create]
  foreach leaf [dict keys $positions] {
    set sum [tcl::mathop::+ {*}[dict get $positions $leaf]]
    set mean [expr {double($sum) / [llength [dict get $positions $leaf]]}]
    if {$leaf eq [leaf_of $last]} {
      set mean 1e30
    }
    dict lappend parents [parent_of $leaf] [list $mean $leaf]
  }
  set keyed {}
  dict for {parent leaves} $parents {
    set means [lmap item $leaves {lindex $item 0}]
    set parent_mean [tcl::mathfunc::max {*}$means]
    if {$parent_mean < 1e30} {
      set parent_mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    }
    foreach item $leaves {
      lappend keyed [list $parent_mean {*}$item]
    }
  }
  set keyed [lsort -real -index 0 [lsort -real -index 1 $keyed]]

  set ordered {}
  set here [flop_centre [lindex $flops 0]]
  foreach item $keyed {
    set leaf [lindex $item 2]
    if {![dict exists $members $leaf]} {
      continue
    }
    set run [nearest_order [dict get $members $leaf] $here]
    lappend ordered {*}$run
    set here [flop_centre [lindex $run end]]
  }
  lappend ordered $last
  if {[llength $ordered] != $count} {
    utl::error FLW 943 "Scan chain $chain: reorder gave [llength $ordered] flops for $count."
  }

  # New links, each scan input straight from its predecessor's output, the
  # first where the old first flop took the port's buffer
  set net [[[lindex $flops 0] findITerm SI] getNet]
  foreach flop $ordered {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$flop findITerm QN] getNet]
  }
  incr same_after [leaf_links $ordered]
}

# Buffers and inverters that only served the old links
set removed 1
set buffers_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr buffers_removed
    }
  }
}
puts "Scan reorder: $same_before of $links shift links within one clock leaf before, $same_after after, $buffers_removed buffers removed"
