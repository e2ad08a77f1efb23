# ============================================================================
# port_path.tcl
# Worst setup paths into registers, from a port and from anywhere
# ============================================================================

# Run in sta with LIB_FILES, NETLIST, SPEF_FILE, SDC_FILE, FROM_PORT and
# TO_REGISTERS (a pattern of register names) from the environment. Prints, for
# each register's D pin, the worst path from the port and the worst path from
# any start, with the cells on each and how many of them are delay cells.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lens_warper
read_spef $::env(SPEF_FILE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set endpoints [get_pins -quiet $::env(TO_REGISTERS)/D]
if {[llength $endpoints] == 0} {
  puts "FAIL no register matches $::env(TO_REGISTERS)"
  exit 1
}
set port [get_ports -quiet $::env(FROM_PORT)]
if {[llength $port] == 0} {
  puts "FAIL no port $::env(FROM_PORT)"
  exit 1
}

proc report_path {label path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[lsearch $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  set delay_cells 0
  foreach cell $cells {
    if {[string match HB* [get_property $cell ref_name]]} {
      incr delay_cells
    }
  }
  puts [format "PATH %s %s from %s: slack %.1f ps, %d cells, %d delay cells" $label \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [get_property $path slack] [llength $cells] $delay_cells]
  foreach cell $cells {
    puts "  [get_full_name $cell] ([get_property $cell ref_name])"
  }
}

# Each search frees the paths of the one before, so each is reported at once
foreach endpoint $endpoints {
  foreach {label from} [list port $port worst {}] {
    if {$from eq ""} {
      set path [lindex [find_timing_paths -to $endpoint -path_delay max -sort_by_slack] 0]
    } else {
      set path [lindex [find_timing_paths -from $from -to $endpoint -path_delay max -sort_by_slack] 0]
    }
    if {$path eq ""} {
      puts "FAIL no timed path to [get_full_name $endpoint]"
      exit 1
    }
    report_path $label $path
  }
}
