# ============================================================================
# slack_histogram.tcl
# Worst setup slack of every standard cell
# ============================================================================

# Run in sta with LIB_FILES, NETLIST, SPEF_FILE, SDC_FILE and SLACK_TABLE (CSV out)
set start [clock milliseconds]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {LIB_FILES NETLIST SPEF_FILE SDC_FILE SLACK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list {*}$::env(LIB_FILES) $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Design at SS
if {[catch {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design lens_warper
  read_spef $::env(SPEF_FILE)
  set clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} message]} {
  fail "design not loaded: $message"
}

# Parasitics of this layout
# Nets without wires (ties, unused outputs) stay unannotated; a SPEF of another layout leaves most.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count"
}
set net_count [llength [get_nets *]]
if {$unannotated > 0.05 * $net_count} {
  fail "$unannotated of $net_count nets have no parasitics in $::env(SPEF_FILE)"
}
set loaded [clock milliseconds]

# Kind of a cell, by its master and, for cells that the flow added, by its name
proc cell_kind {cell name ref} {
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $ref]} {
    return registers
  }
  if {[regexp {^ICG} $ref]} {
    return "clock gates"
  }
  set buffer [regexp {^(BUF|INV|HB[0-9]|CKINV)} $ref]
  if {$buffer} {
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        return "clock tree"
      }
    }
  }
  if {[string first . $name] < 0 && ![regexp {^_[0-9]+_$} $name]} {
    if {[string match hold* $name]} {
      return "hold cells"
    }
    if {[regexp {^(input|output)[0-9]+$} $name]} {
      return "port buffers"
    }
    if {$buffer} {
      return "repair buffers"
    }
    return "repair logic"
  }
  return logic
}

proc flavour {ref} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> suffix]} {
    return [dict get {L LVT SL SLVT R RVT} $suffix]
  }
  return other
}

# Worst slack over the pins of each cell
set rows {}
set skipped 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [regexp {^(FILLER|TAPCELL|DECAP|TIEHI|TIELO|fakeram)} $ref]} {
    incr skipped
    continue
  }
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {![string is double -strict $slack]} {
      fail "slack '$slack' at [get_full_name $pin] is not a number"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set name [get_full_name $cell]
  lappend rows [list $name $ref [cell_kind $cell $name $ref] [flavour $ref] $worst]
}
set timed [clock milliseconds]

if {[llength $rows] == 0} {
  fail "no standard cells found in $::env(NETLIST)"
}
set finite [llength [lsearch -all -exact -not -index 4 $rows ""]]
if {$finite == 0} {
  fail "no cell lies on a timed path, so the constraints or parasitics did not apply"
}

# CSV of every cell
set table [open $::env(SLACK_TABLE) w]
puts $table "instance,cell,kind,slack_ps"
foreach row $rows {
  lassign $row name ref kind flavour worst
  if {$worst ne ""} {
    set worst [format %.1f $worst]
  }
  puts $table "$name,$ref,$kind,$worst"
}
close $table

# Histogram
# A bin holds the cells whose worst slack lies above its lower bound and at or below its upper one.
set bounds {0 50 100 200}
set labels {untimed {<= 0} {0-50} {50-100} {100-200} {> 200}}
proc bin_of {worst} {
  global bounds
  if {$worst eq ""} {
    return 0
  }
  set index 1
  foreach bound $bounds {
    if {$worst <= $bound} {
      return $index
    }
    incr index
  }
  return $index
}

proc count_rows {rows column} {
  set counts [dict create]
  foreach row $rows {
    set key [lindex $row $column]
    set bin [bin_of [lindex $row 4]]
    if {![dict exists $counts $key]} {
      dict set counts $key [lrepeat 6 0]
    }
    dict set counts $key [lreplace [dict get $counts $key] $bin $bin [expr {[lindex [dict get $counts $key] $bin] + 1}]]
  }
  return $counts
}

proc print_table {title heading counts order} {
  global labels
  puts ""
  puts $title
  puts [string repeat - [string length $title]]
  puts ""
  set rule "[string repeat = 16]  [string repeat = 7]  [join [lrepeat 6 [string repeat = 8]] {  }]  [join [lrepeat 3 [string repeat = 8]] {  }]"
  puts $rule
  puts [format "%-16s  %7s  %8s  %8s  %8s  %8s  %8s  %8s  %8s  %8s  %8s" $heading cells {*}$labels "> 50" "> 100" "> 200"]
  puts $rule
  set total [lrepeat 6 0]
  foreach key $order {
    if {![dict exists $counts $key]} {
      continue
    }
    set bins [dict get $counts $key]
    set total [lmap sum $total count $bins {expr {$sum + $count}}]
    puts [format_row $key $bins]
  }
  puts [format_row total $total]
  puts $rule
}

proc format_row {key bins} {
  set cells [tcl::mathop::+ {*}$bins]
  set over50 [expr {[lindex $bins 3] + [lindex $bins 4] + [lindex $bins 5]}]
  set over100 [expr {[lindex $bins 4] + [lindex $bins 5]}]
  set over200 [lindex $bins 5]
  return [format "%-16s  %7d  %8d  %8d  %8d  %8d  %8d  %8d  %8d  %8d  %8d" $key $cells {*}$bins $over50 $over100 $over200]
}

set kinds {registers "clock gates" "clock tree" logic "repair buffers" "repair logic" "port buffers" "hold cells"}
set flavours {LVT SLVT RVT other}
set by_kind [count_rows $rows 2]
set by_flavour [count_rows $rows 3]
puts "Worst setup slack of each standard cell at SS, in ps, over every path through it ([llength $rows] cells,\
$skipped fill, tap, tie and SRAM instances left out)."
puts "A cell counted under \"> 50\" lies only on paths with more than 50 ps of slack."
print_table "Cells by kind" kind $by_kind $kinds
print_table "Cells by threshold flavour" flavour $by_flavour $flavours

# Figures
set untimed [llength [lsearch -all -exact -index 4 $rows ""]]
set over [dict create 50 0 100 0 200 0]
foreach row $rows {
  set worst [lindex $row 4]
  if {$worst eq ""} {
    continue
  }
  foreach bound {50 100 200} {
    if {$worst > $bound} {
      dict incr over $bound
    }
  }
}
puts ""
puts "FIGURE slack_cells [llength $rows]"
puts "FIGURE slack_cells_untimed $untimed"
foreach bound {50 100 200} {
  puts "FIGURE slack_cells_over_${bound}ps [dict get $over $bound]"
}
puts [format "Run time: %.1f s (design loaded in %.1f s, slacks in %.1f s); CSV %s" \
  [expr {([clock milliseconds] - $start) / 1000.0}] [expr {($loaded - $start) / 1000.0}] \
  [expr {($timed - $loaded) / 1000.0}] $::env(SLACK_TABLE)]
exit 0
