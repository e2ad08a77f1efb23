set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Strip at the target utilization
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set aspect $::env(STRIP_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]

# Height in steps of eight rows, width in steps of eight sites
set step [expr {8 * $row_height}]
set core_height [expr {round($core_height / $step) * $step}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {round($core_width / (8 * $site_width)) * 8 * $site_width}]

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block start_area_um2 [expr {$cell_area + $macro_area}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, target utilization %.0f%%" $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "Floorplan: core %.3f x %.3f um (%.2f:1), utilization %.2f%%, die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]
