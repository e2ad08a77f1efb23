# ============================================================================
# clock_report.tcl
# Clock arrival at pins, for the clock tree hooks
# ============================================================================

# Late arrival of a rising clock edge at a pin, in one corner
proc rise_arrival {pin_name clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin_name]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc corner_names {} {
  set names {}
  foreach corner [sta::scenes] {
    lappend names [$corner name]
  }
  return $names
}

# Clock pins of the edge-triggered registers of a clock, SRAMs and clock gates aside
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# Registers next to the ports, by their clock pins
proc port_register_pins {} {
  set pins {}
  foreach endpoint [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    set cell [get_cells -of_objects $endpoint]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  foreach startpoint [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set cell [get_cells -of_objects $startpoint]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $startpoint direction] ne "input"} {
      continue
    }
    dict set pins [get_full_name $startpoint] 1
  }
  dict keys $pins
}

# Insertion delay and skew of each clock at its registers, and the port registers against the mean
proc write_clock_report {file_name} {
  set report [open $file_name w]
  set port_pins [port_register_pins]
  puts $report [format "%-12s %-6s %6s %9s %9s %9s %9s %11s" clock corner sinks first mean last skew port_offset]
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set pins [register_clock_pins $clock_name]
    foreach corner [corner_names] {
      set arrivals {}
      foreach pin $pins {
        set arrival [rise_arrival $pin $clock_name $corner]
        if {$arrival ne ""} {
          dict set arrivals $pin $arrival
        }
      }
      if {[dict size $arrivals] == 0} {
        continue
      }
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set first [tcl::mathfunc::min {*}$values]
      set last [tcl::mathfunc::max {*}$values]
      set port_offset 0.0
      foreach pin $port_pins {
        if {[dict exists $arrivals $pin]} {
          set port_offset [expr {max($port_offset, abs([dict get $arrivals $pin] - $mean))}]
        }
      }
      puts $report [format "%-12s %-6s %6d %9.1f %9.1f %9.1f %9.1f %11.1f" $clock_name $corner [llength $values] $first $mean $last [expr {$last - $first}] $port_offset]
      puts [format "Clock %s at %s: insertion %.1f ps mean (%.1f to %.1f), skew %.1f ps, port registers within %.1f ps of the mean" \
        $clock_name $corner $mean $first $last [expr {$last - $first}] $port_offset]
    }
  }
  close $report
}
