# ============================================================================
# global_place_density.tcl
# Density limits of global placement in the south band
# ============================================================================

# The filter rows' sums converge on the filter column in the south band, whose horizontal
# tracks overflowed in global routing there (plan section 16.5). Global placement keeps the
# cell density of GPL_DENSITY_REGIONS (x y x y percent groups in um) under their limits. The
# blockages are removed after global placement, since the rows there hold fixed tap cells
# that detailed placement would find under them.
foreach {region_lx region_ly region_ux region_uy region_density} $::env(GPL_DENSITY_REGIONS) {
  create_blockage -region [list $region_lx $region_ly $region_ux $region_uy] -max_density $region_density
  puts [format "Placement density: %.1f %.1f %.1f %.1f um held to %.0f%%" $region_lx $region_ly $region_ux $region_uy $region_density]
}
