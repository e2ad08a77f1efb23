# ============================================================================
# global_place_skip_io.tcl
# After the first global placement: register copies and scan chains
# ============================================================================

# Register copies go first, so that the stitcher chains them with the other scan flops
set flow_dir [file dirname [info script]]
# The CI variant leaves the copies out, so that its netlist can be proved against the RTL
# register by register; sign-off proves the cloned final netlist.
if {![info exists ::env(CLONE_REGISTERS)] || $::env(CLONE_REGISTERS)} {
  source $flow_dir/clone_registers.tcl
}
source $flow_dir/scan_stitch.tcl
