# ============================================================================
# clock_slew.tcl
# Slew at every pin of the clock network
# ============================================================================

# Run in sta with LIB_FILES, NETLIST, SPEF_FILE, SDC_FILE, LABEL and LIMIT (ps)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lens_warper
read_spef $::env(SPEF_FILE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Network from the clock ports through buffers, inverters and clock gates
set pins {}
set seen [dict create]
set queue {}
foreach port {clk_core clk_fabric} {
  lappend queue [get_nets $port]
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend pins $pin
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set through [expr {[regexp {^(BUF|INV)} $ref] || ([regexp {^ICG} $ref] && [get_property $pin lib_pin_name] eq "CLK")}]
    if {!$through} {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ne ""} {
        lappend queue $output_net
      }
    }
  }
}

# Worst slew of each pin
set limit $::env(LIMIT)
set over 0
set worst 0.0
set worst_pin ""
set rows {}
foreach pin $pins {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {$rise eq "" || $fall eq ""} {
    puts "FAIL no slew at [get_full_name $pin]"
    exit 1
  }
  set slew [expr {max($rise, $fall)}]
  lappend rows [list $slew [get_full_name $pin]]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
  }
}
if {[llength $pins] < 100} {
  puts "FAIL only [llength $pins] clock pins found"
  exit 1
}

puts "Clock slew, $::env(LABEL): [llength $pins] pins, worst [format %.1f $worst] ps at $worst_pin"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
  puts [format "  %6.1f ps  %s" {*}$row]
}
puts [format "FIGURE clock_slew_%s_ps %.1f" $::env(LABEL) $worst]
if {$over > 0} {
  puts "FAIL $over clock pins over $limit ps in $::env(LABEL)"
  exit 1
}
exit 0
