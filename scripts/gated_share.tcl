# ============================================================================
# gated_share.tcl
# Registers behind a clock gate
# ============================================================================

# Run in sta with LIB_FILES and NETLIST from the environment
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lens_warper

# Up the clock net through buffers and inverters to a clock gate or a port
proc gate_above {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      return [get_full_name $cell]
    }
    if {![regexp {^(BUF|INV|HB)} $ref]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

set gated 0
set free 0
set gates [dict create]
foreach pin [all_registers -clock_pins] {
  set gate [gate_above $pin]
  if {$gate eq ""} {
    incr free
  } else {
    incr gated
    dict incr gates $gate
  }
}
if {$gated + $free == 0} {
  puts "FAIL no register clock pin"
  exit 1
}
puts [format "FIGURE registers_gated %d" $gated]
puts [format "FIGURE registers_free %d" $free]
puts [format "FIGURE clock_gates_used %d" [dict size $gates]]
puts [format "FIGURE gated_share_pct %.1f" [expr {100.0 * $gated / ($gated + $free)}]]
