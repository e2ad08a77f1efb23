# ============================================================================
# global_place_finish.tcl
# After global placement: density limits off, then spares
# ============================================================================

# Density limits of flow/global_place_density.tcl go before detailed placement
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Placement density: $removed limits removed"

source [file join [file dirname [info script]] spare_cells.tcl]
