# ============================================================================
# slew_check.tcl
# Slew and capacitance limits of a routed netlist, one corner
# ============================================================================

# Run in sta with LIB_FILES, NETLIST, SPEF_FILE and SDC_FILE from the environment. Prints
# every pin over its limit and a closing line with the count.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lens_warper
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_check_types -max_slew -max_capacitance -violators -digits 4
puts "Limits checked: [llength [get_pins -hierarchical *]] pins"
