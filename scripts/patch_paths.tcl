# ============================================================================
# patch_paths.tcl
# Worst setup paths through the cells of a patch
# ============================================================================

# Run in sta with LIB_FILES, NETLIST, SPEF_FILE, SDC_FILE and CELLS_FILE (one
# instance name a line) from the environment. Clock gates keep their Liberty
# as it is, which the timing gate and sign-off patch, so paths into a gate's
# enable can read differently from theirs.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lens_warper
read_spef $::env(SPEF_FILE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set names {}
set stream [open $::env(CELLS_FILE)]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $stream
set cells [get_cells -quiet $names]
if {[llength $cells] == 0 || [llength $cells] != [llength $names]} {
  puts "FAIL [llength $names] patch cells listed, [llength $cells] found in the netlist"
  exit 1
}
puts "Patch cells: [llength $cells]"

# Ten worst endpoints of the whole block, then the worst through the patch
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -through $cells -group_path_count 10 -format end -digits 1
report_checks -path_delay max -through $cells -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -through $cells -group_path_count 5 -format end -digits 1
