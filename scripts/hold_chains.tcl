# ============================================================================
# hold_chains.tcl
# Hold path through each chain of hold cells
# ============================================================================

# Run in sta with LIB_FILES, NETLIST, SPEF_FILE, SDC_FILE, CHAIN_FILE and CHAIN_TIMING (TSV out).
# CHAIN_FILE holds one chain a line: its name, then its cells from the first to the last, tab-separated.
set start [clock milliseconds]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {LIB_FILES NETLIST SPEF_FILE SDC_FILE CHAIN_FILE CHAIN_TIMING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list {*}$::env(LIB_FILES) $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(CHAIN_FILE)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Design at FF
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

# Chains
set stream [open $::env(CHAIN_FILE)]
set chains {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] < 2} {
    fail "chain line '$line' names no cells"
  }
  lappend chains $fields
}
close $stream
if {[llength $chains] == 0} {
  fail "$::env(CHAIN_FILE) holds no chains"
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Worst hold path through the first cell of each chain
# The launch clock arrives at the register's clock pin, which follows the startpoint on the way back
# to the clock port. A port launches at its external arrival.
set table [open $::env(CHAIN_TIMING) w]
puts $table [join {chain slack startpoint endpoint end_pin output_port launch capture pessimism arrival chain_in chain_out} \t]
set untimed 0
foreach chain $chains {
  set id [lindex $chain 0]
  set members [dict create]
  foreach cell [lrange $chain 1 end] {
    dict set members $cell 1
  }
  set through [get_pins -quiet "[lindex $chain 1]/A"]
  if {$through eq ""} {
    fail "the netlist has no pin [lindex $chain 1]/A"
  }
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -through $through -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts $table "$id\tuntimed"
    incr untimed
    continue
  }

  # Everything is read off the path end before any other query, which may free it.
  set startpoint [get_property $worst startpoint]
  set start_name [get_full_name $startpoint]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set output_port [$worst is_output_delay]
  set target [$worst target_clk_path]
  set capture [expr {$target eq "NULL" ? "" : [ps [$target arrival]]}]
  set capture_back [expr {$target eq "NULL" ? {} : [$target pins]}]
  set back [[$worst path] pins]
  set points {}
  foreach point [get_property $worst points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }

  set chain_in ""
  set chain_out ""
  set end_pin ""
  foreach point $points {
    lassign $point name arrival
    if {[dict exists $members [lindex [split $name /] 0]]} {
      if {$chain_in eq ""} {
        set chain_in $arrival
      }
    } elseif {$chain_in ne "" && $end_pin eq ""} {
      set end_pin $name
      set chain_out $arrival
    }
  }
  if {$end_pin eq ""} {
    fail "the hold path through chain $id does not leave it"
  }

  # Reconvergence pessimism is the spread of early and late arrival where the two clock paths part.
  set pessimism 0.0
  if {[string first / $start_name] < 0} {
    set launch [lindex $points 0 1]
  } else {
    set index [lsearch -exact $back $startpoint]
    set clock_pin [lindex $back [expr {$index + 1}]]
    if {$clock_pin eq "" || [lindex [split [get_full_name $clock_pin] /] 0] ne [lindex [split $start_name /] 0]} {
      fail "no launch clock pin found behind $start_name"
    }
    set launch [get_property $clock_pin arrival_min_rise]
    set common ""
    foreach launch_pin [lreverse [lrange $back [expr {$index + 1}] end]] capture_pin [lreverse $capture_back] {
      if {$launch_pin eq "" || $launch_pin ne $capture_pin} {
        break
      }
      set common $launch_pin
    }
    if {$common ne ""} {
      set pessimism [format %.2f [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]]
    }
  }
  puts $table [join [list $id $slack $start_name $endpoint $end_pin $output_port $launch $capture $pessimism \
    [lindex $points end 1] $chain_in $chain_out] \t]
}
close $table
puts [format "Hold chains: %d timed, %d untimed, %.1f s" [expr {[llength $chains] - $untimed}] $untimed \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
exit 0
