# ============================================================================
# clock_tree.tcl
# Insertion delay and skew of each clock at its registers
# ============================================================================

# Run in sta with LIB_FILES, NETLIST, SPEF_FILE, SDC_FILE and LABEL from the environment. For
# each clock it reads the late rising arrival at the clock pin of every edge-triggered flop and
# at every SRAM clock pin, and prints the least, mean and greatest insertion delay and the skew
# (greatest less least) of the flops, and the SRAMs' mean lead on the flops. It fails on a clock
# with no flop and on a pin with no arrival.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lens_warper
read_spef $::env(SPEF_FILE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set label $::env(LABEL)
set failed 0
foreach clock {clk_core clk_fabric} {
  set flops {}
  set memories {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
      puts "FAIL no arrival at [get_full_name $pin]"
      set failed 1
      continue
    }
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      lappend memories $arrival
    } else {
      lappend flops $arrival
    }
  }
  if {[llength $flops] == 0} {
    puts "FAIL no flop on $clock"
    set failed 1
    continue
  }
  set least [tcl::mathfunc::min {*}$flops]
  set most [tcl::mathfunc::max {*}$flops]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$flops]] / [llength $flops]}]
  puts [format "%-10s %-8s %6d flops  insertion %6.1f / %6.1f / %6.1f ps (least / mean / greatest)  skew %5.1f ps" \
    $clock $label [llength $flops] $least $mean $most [expr {$most - $least}]]
  puts [format "FIGURE clock_insertion_%s_%s_ps %.1f" $clock $label $mean]
  puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $clock $label [expr {$most - $least}]]
  if {[llength $memories] > 0} {
    set memory_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$memories]] / [llength $memories]}]
    puts [format "%-10s %-8s %6d SRAMs  insertion %6.1f ps (mean), %5.1f ps ahead of the flops" \
      $clock $label [llength $memories] $memory_mean [expr {$mean - $memory_mean}]]
    puts [format "FIGURE clock_sram_lead_%s_%s_ps %.1f" $clock $label [expr {$mean - $memory_mean}]]
  }
}
exit $failed
