# ============================================================================
# spare_cells.tcl
# Spare cell groups placed by cell density, after global placement
# ============================================================================

# Sourced as POST_GLOBAL_PLACE_TCL (plan section 15.6). The placed cells are cut into equal
# shares by recursive bisection across the longer side of each share, one share for every
# SPARE_SHARE cells, and each share gets one group at the placed cell nearest to its centre,
# so that the groups follow the logic and not the core. Then the placed cell farthest from every
# group gets a group, until every placed cell lies within SPARE_PITCH of one, so that sparse
# bands keep one within that reach. Detailed placement legalizes the groups.
#
# One group: the gates of a late control fix, an inverter for a wrong condition, a flop for a
# register bit and buffers for a long net, as in release 1.3. Inputs are tied low and outputs
# left open. The gates are kept from repair; the flop takes the clock net of its nearest flop
# and stays free, so that the tree builder clocks and times it like every other register.

# A placement guide of the Newton step, where one was made, ends with global placement
set ::env(NEWTON_REGION_STAGE) remove
source [file join [file dirname [info script]] newton_region.tcl]

set ::spare_kinds {
  nand NAND2x1_ASAP7_75t_L 2
  nor  NOR2x1_ASAP7_75t_L  2
  inv  INVx2_ASAP7_75t_L   2
  aoi  AOI21x1_ASAP7_75t_L 1
  oai  OAI21x1_ASAP7_75t_L 1
  xor  XOR2x1_ASAP7_75t_L  1
  buf  BUFx4f_ASAP7_75t_L  2
  flop SDFHx1_ASAP7_75t_L  1
}

set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]

# Placed standard cells and flops, by centre
set ::spare_points {}
set ::spare_flops {}
foreach inst [$::spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend ::spare_points [list $x $y]
  if {[string match SDF* [$master getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      lappend ::spare_flops [list $x $y $clock_net]
    }
  }
}
if {[llength $::spare_points] == 0} {
  error "spare_cells.tcl: no placed cell"
}

# Equal shares by recursive bisection; each share's site is the cell nearest its centre
proc spare_shares {points count} {
  if {$count <= 1} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set cx [expr {$sum_x / [llength $points]}]
    set cy [expr {$sum_y / [llength $points]}]
    set best {}
    set best_distance inf
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $point
      }
    }
    return [list $best]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
  concat [spare_shares [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
         [spare_shares [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

set share_cells $::env(SPARE_SHARE)
set pitch [expr {round($::env(SPARE_PITCH) * $::spare_dbu)}]
set share_count [expr {max(1, round(double([llength $::spare_points]) / $share_cells))}]
set sites [spare_shares $::spare_points $share_count]
set density_sites [llength $sites]

# Sparse bands: a group at the placed cell farthest from every group, until every placed cell
# lies within SPARE_PITCH of one (Manhattan distance, as make spare-grid measures it). The
# channels between macros are empty at global placement, but repairs later put buffers there,
# so points every 10 um down each channel's centre count as placed cells here.
set reach_points $::spare_points
set macro_boxes {}
foreach inst [$::spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set least_channel [expr {round((2 * $::env(MACRO_HALO) + 1) * $::spare_dbu)}]
set step [expr {round(10 * $::spare_dbu)}]
set channel_points 0
foreach west [lrange $macro_boxes 0 end-1] east [lrange $macro_boxes 1 end] {
  lassign $west west_lx west_ly west_ux west_uy
  lassign $east east_lx east_ly east_ux east_uy
  if {$east_lx - $west_ux < $least_channel || $east_ly >= $west_uy || $west_ly >= $east_uy} {
    continue
  }
  set x [expr {($west_ux + $east_lx) / 2}]
  for {set y [expr {max($west_ly, $east_ly) + $step / 2}]} {$y < min($west_uy, $east_uy)} {incr y $step} {
    lappend reach_points [list $x $y]
    incr channel_points
  }
}

set nearest {}
foreach point $reach_points {
  lassign $point px py
  set best inf
  foreach site $sites {
    set best [expr {min($best, abs([lindex $site 0] - $px) + abs([lindex $site 1] - $py))}]
  }
  lappend nearest $best
}
while {1} {
  set farthest -1
  set farthest_distance -1
  set index 0
  foreach distance $nearest {
    if {$distance > $farthest_distance} {
      set farthest_distance $distance
      set farthest $index
    }
    incr index
  }
  if {$farthest_distance <= $pitch} {
    break
  }
  set site [lindex $reach_points $farthest]
  lappend sites $site
  lassign $site sx sy
  set updated {}
  foreach point $reach_points distance $nearest {
    lappend updated [expr {min($distance, abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy))}]
  }
  set nearest $updated
}

# The groups
set tie_master [$::spare_db findMaster TIELOx1_ASAP7_75t_L]
set spare_count 0
set group_index 0
foreach site [lsort -integer -index 0 $sites] {
  lassign $site x y
  set group "spare_${group_index}"
  incr group_index
  set tie [odb::dbInst_create $::spare_block $tie_master ${group}_tie]
  set tie_net [odb::dbNet_create $::spare_block ${group}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  foreach {kind master_name copies} $::spare_kinds {
    set master [$::spare_db findMaster $master_name]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $::spare_block $master ${group}_${kind}${copy}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [lsearch {POWER GROUND} [$mterm getSigType]] < 0
            && !($kind eq "flop" && [$mterm getName] eq "CLK")} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      if {$kind eq "flop"} {
        set nearest {}
        set best_distance inf
        foreach flop $::spare_flops {
          lassign $flop fx fy clock_net
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $clock_net
          }
        }
        [$inst findITerm CLK] connect $nearest
      } else {
        $inst setDoNotTouch 1
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr spare_count
    }
  }
}
global_connect
puts "Spares: $channel_points channel points measured for reach"
puts [format "Spares: %d cells in %d groups (%d by density, one a %d cells, and %d for reach), each with its tie cell" \
  $spare_count $group_index $density_sites $share_cells [expr {$group_index - $density_sites}]]
