# ============================================================================
# region_density.tcl
# Local cell density of each floorplan region
# ============================================================================

source [file dirname [info script]]/load_design.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

# Macro boxes by instance name
set boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach key {coord_ram0 coord_ram1 cache_a0 cache_b0 cache_a1 cache_b1 cache_a2 cache_b2 cache_a3 cache_b3} {
      if {[string match "*u_${key}*" [$inst getName]]} {
        dict set boxes $key [$inst getBBox]
      }
    }
  }
}
if {[dict size $boxes] != 10} {
  puts "region_density: found [dict size $boxes] of the 10 macros"
  exit 1
}

set row_bottom [[dict get $boxes coord_ram0] yMin]
set row_top [[dict get $boxes coord_ram0] yMax]
set first_macro [[dict get $boxes coord_ram0] xMin]
set last_macro [[dict get $boxes cache_b3] xMax]

# Regions: name, x from, x to, y from, y to (database units)
set regions {}
lappend regions [list west_logic [$core xMin] $first_macro [$core yMin] [$core yMax]]
lappend regions [list coord_channel [[dict get $boxes coord_ram0] xMax] [[dict get $boxes coord_ram1] xMin] $row_bottom $row_top]
lappend regions [list coord_north_band $first_macro [[dict get $boxes coord_ram1] xMax] $row_top [$core yMax]]
lappend regions [list coord_south_band $first_macro [[dict get $boxes coord_ram1] xMax] [$core yMin] $row_bottom]
foreach pair {0 1 2 3} {
  set bank_a [dict get $boxes cache_a$pair]
  set bank_b [dict get $boxes cache_b$pair]
  lappend regions [list bank_channel_$pair [$bank_a xMax] [$bank_b xMin] $row_bottom $row_top]
  lappend regions [list bank_north_band_$pair [$bank_a xMin] [$bank_b xMax] $row_top [$core yMax]]
  lappend regions [list bank_south_band_$pair [$bank_a xMin] [$bank_b xMax] [$core yMin] $row_bottom]
}
lappend regions [list east_end $last_macro [$core xMax] [$core yMin] [$core yMax]]

# Cell area whose centre lies in each region, over the region's free area
set failures 0
puts [format "%-20s %10s %10s %8s" region area_um2 cells_um2 density]
foreach region $regions {
  lassign $region name x0 x1 y0 y1
  set region_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  if {$region_area <= 0} {
    puts "region_density: region $name is empty"
    incr failures
    continue
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set density [expr {100.0 * $cell_area / $region_area}]
  puts [format "%-20s %10.1f %10.1f %7.1f%%" $name $region_area $cell_area $density]
  puts [format "FIGURE density_%s %.1f" $name $density]
}

if {$failures > 0} {
  exit 1
}
