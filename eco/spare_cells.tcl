# ============================================================================
# spare_cells.tcl
# Spare cell groups on a grid over the core
# ============================================================================

# One group: the gates of a late control fix, an inverter for a wrong
# condition, a flop for a register bit and buffers for a long net. Inputs are
# tied low and outputs left open. The flop takes the clock leaf of its nearest
# flop, so that it is timed like every other register.
set spare_kinds {
  nand NAND2x1_ASAP7_75t_L 2
  nor  NOR2x1_ASAP7_75t_L  2
  inv  INVx2_ASAP7_75t_L   2
  aoi  AOI21x1_ASAP7_75t_L 1
  oai  OAI21x1_ASAP7_75t_L 1
  xor  XOR2x1_ASAP7_75t_L  1
  buf  BUFx4f_ASAP7_75t_L  2
  flop SDFHx1_ASAP7_75t_L  1
}
set spare_columns 10
set spare_rows 3

set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set spare_count 0
set group_count 0

# Clock leaves of the start layout's flops, by place
set clocked_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      lassign [$inst getLocation] fx fy
      lappend clocked_flops [list $fx $fy $clock_net]
    }
  }
}

# Macro outlines with their halo. A grid point on a macro moves to the middle
# of the nearest channel between macros within reach, or is dropped.
set halo [expr {2 * [$block getDbUnitsPerMicron]}]
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set channel [expr {8 * [$block getDbUnitsPerMicron]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set macros [lsort -integer -index 0 $macros]

proc on_macro {x y macros} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc channel_x {x y macros channel reach} {
  set best {}
  set row_boxes {}
  foreach box $macros {
    if {$y >= [lindex $box 1] && $y <= [lindex $box 3]} {
      lappend row_boxes $box
    }
  }
  for {set index 0} {$index < [llength $row_boxes] - 1} {incr index} {
    set left [lindex $row_boxes $index 2]
    set right [lindex $row_boxes [expr {$index + 1}] 0]
    if {$right - $left >= $channel} {
      set middle [expr {($left + $right) / 2}]
      if {abs($middle - $x) <= $reach && ($best eq {} || abs($middle - $x) < abs($best - $x))} {
        set best $middle
      }
    }
  }
  return $best
}

for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $spare_columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $spare_rows)}]
    if {[on_macro $x $y $macros]} {
      set x [channel_x $x $y $macros $channel $reach]
      if {$x eq {}} {
        continue
      }
    }
    incr group_count
    set group "spare_${row}_${column}"

    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set members [list $tie]

    foreach {kind master_name copies} $spare_kinds {
      set master [$db findMaster $master_name]
      for {set copy 0} {$copy < $copies} {incr copy} {
        set inst [odb::dbInst_create $block $master ${group}_${kind}${copy}]
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        if {$kind eq "flop"} {
          set nearest {}
          set best_distance inf
          foreach flop $clocked_flops {
            lassign $flop fx fy clock_net
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set nearest $clock_net
            }
          }
          [$inst findITerm CLK] disconnect
          [$inst findITerm CLK] connect $nearest
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr spare_count
      }
    }
  }
}
global_connect
puts "Spares: $spare_count cells in $group_count groups, each with its tie cell"
