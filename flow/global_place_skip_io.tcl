# Register copies go first, so that the stitcher chains them with the other scan flops
set flow_dir [file dirname [info script]]
source $flow_dir/clone_registers.tcl
source $flow_dir/scan_stitch.tcl
