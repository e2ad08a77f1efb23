# ============================================================================
# macro_place.tcl
# SRAM placement in the strip
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_HALO)

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one $master matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc macro_height {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Row from west to east, as instance, orientation and gap to the next macro.
# SRAM pins sit on the west edge in R0, so MY turns them east. Coordinate SRAM 0 and every
# half of a bank A are mirrored to face the same half of bank B across a channel, and the
# others stand back to back. A bank's low half (pixels 0 to 3) stands west of its high half.
set row [list \
  [find_macro fakeram_256x128 *u_coord_ram0*] MY $::env(COORD_CHANNEL) \
  [find_macro fakeram_256x128 *u_coord_ram1*] R0 $::env(BACK_GAP)]
for {set bank 0} {$bank < 4} {incr bank} {
  foreach half {lo hi} {
    set next_gap [expr {$bank < 3 || $half eq "lo" ? $::env(BACK_GAP) : 0}]
    lappend row [find_macro fakeram_256x128 *u_cache_a${bank}*u_sram_${half}*] MY $::env(CACHE_CHANNEL)
    lappend row [find_macro fakeram_256x128 *u_cache_b${bank}*u_sram_${half}*] R0 $next_gap
  }
}

# Mid-height, in steps of 2.16 um, which are whole rows and whole M4 tracks, so the SRAM pins meet the tracks
set step [expr {8 * $row_height}]
set macro_height [macro_height [lindex $row 0]]
set macro_y [expr {$core_ly + round(($core_uy - $core_ly - $macro_height) / 2 / $step) * $step}]

# West edge of the row so that the east end keeps its margin
set row_width 0.0
foreach {inst orientation gap} $row {
  set row_width [expr {$row_width + [macro_width $inst] + $gap}]
}
set x [expr {$core_ux - $::env(EAST_END) - $row_width}]
set x [expr {$core_lx + floor(($x - $core_lx) / $site_width) * $site_width}]
puts [format "Macro row: west logic %.2f um, macro row %.2f um, east end %.2f um, row at y %.3f" \
  [expr {$x - $core_lx}] $row_width [expr {$core_ux - $x - $row_width}] $macro_y]
if {$x - $core_lx < 20.0} {
  utl::error FLW 912 "The strip leaves no room for the west logic."
}

set previous ""
foreach {inst orientation gap} $row {
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo]
  set width [macro_width $inst]
  puts [format "  %-45s %s at %.3f %.3f" [$inst getName] $orientation $x $macro_y]

  # Hard blockage over the gap between two SRAMs that stand back to back, where they keep one
  if {$previous ne "" && [lindex $previous 1] eq "R0" && $orientation eq "MY" && $x > [lindex $previous 0] + 1e-6} {
    set gap_lx [lindex $previous 0]
    odb::dbBlockage_create $block \
      [expr {round($gap_lx * $dbu)}] [expr {round($macro_y * $dbu)}] \
      [expr {round($x * $dbu)}] [expr {round(($macro_y + $macro_height) * $dbu)}]
  }

  set east [expr {$x + $width}]
  set previous [list $east $orientation]
  set x [expr {$core_lx + ceil(($east + $gap - $core_lx) / $site_width - 1e-6) * $site_width}]
}

# Placement guide for the Newton step, off unless NEWTON_REGION = 1 (trial of plan section 15.6)
source [file join [file dirname [info script]] newton_region.tcl]
