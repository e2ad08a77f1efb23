# ============================================================================
# metal_route.tcl
# Routes the patch's nets on the open layers
# ============================================================================

# Run in the router with LEF_FILES, SCRATCH_DEF, ROUTED_DEF, DRC_REPORT, GUIDE_FILE,
# BOTTOM_LAYER and TOP_LAYER from the environment. Every net of the scratch DEF
# but the ones to route is special wiring, which the router keeps as it is.

foreach name {LEF_FILES SCRATCH_DEF ROUTED_DEF DRC_REPORT GUIDE_FILE BOTTOM_LAYER TOP_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)

# Nets to route
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr count
  }
}
puts "Metal route: $count nets to route on $::env(BOTTOM_LAYER) to $::env(TOP_LAYER)"

# Global and detailed route on the open layers
# A net whose wires reach a held layer is special here and joins by a branch, so no
# regular net has wire above the top layer, which the detailed route would route anew.
set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)
global_route -guide_file $::env(GUIDE_FILE) -verbose
detailed_route -bottom_routing_layer $::env(BOTTOM_LAYER) -top_routing_layer $::env(TOP_LAYER) \
  -output_drc $::env(DRC_REPORT) -verbose 1

# Every net routed, and no net left open
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "FAIL net [$net getName] has no wire"
    incr open_nets
  }
}
write_def $::env(ROUTED_DEF)
if {$open_nets > 0} {
  exit 1
}
