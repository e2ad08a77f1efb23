# ============================================================================
# newton_region.tcl
# Placement guide for the Newton step in the west logic region (trial)
# ============================================================================

# With NEWTON_REGION = 1, sourced at the end of the macro placement, it makes a region over
# the west logic, from the core's west edge to the first macro's halo, and puts every cell of
# u_newton_step into its group, so that both global placements hold the step there. Sourced
# again after the second global placement (NEWTON_REGION_STAGE = remove), it takes the group
# and region out, so that repair buffers, detailed placement and the clock tree are free of it;
# run r08 saw the tree builder keep its buffers out of a region that stayed (plan section 15.6).
# With NEWTON_REGION = 0, the default, it does nothing.

if {[info exists ::env(NEWTON_REGION)] && $::env(NEWTON_REGION)} {
  set region_block [ord::get_db_block]
  set region_dbu [$region_block getDbUnitsPerMicron]
  set region_stage [expr {[info exists ::env(NEWTON_REGION_STAGE)] ? $::env(NEWTON_REGION_STAGE) : "make"}]
  if {$region_stage eq "make"} {
    set core [$region_block getCoreArea]
    set west_ux {}
    foreach inst [$region_block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set lx [[$inst getBBox] xMin]
        if {$west_ux eq {} || $lx < $west_ux} {
          set west_ux $lx
        }
      }
    }
    set west_ux [expr {$west_ux - round($::env(MACRO_HALO) * $region_dbu)}]
    set region [odb::dbRegion_create $region_block newton_west]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [$core yMin] $west_ux [$core yMax]
    set group [odb::dbGroup_create $region newton_west]
    set members 0
    set member_area 0.0
    foreach inst [$region_block getInsts] {
      if {[string match u_newton_step.* [$inst getName]]} {
        $group addInst $inst
        incr members
        set master [$inst getMaster]
        set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $region_dbu / $region_dbu}]
      }
    }
    set region_area [expr {double($west_ux - [$core xMin]) * [$core dy] / $region_dbu / $region_dbu}]
    puts [format "Region newton_west: %.2f x %.2f um, %d cells of %.1f um2 (%.1f%% of the region)" \
      [expr {double($west_ux - [$core xMin]) / $region_dbu}] [expr {double([$core dy]) / $region_dbu}] \
      $members $member_area [expr {100 * $member_area / $region_area}]]
  } else {
    set group [$region_block findGroup newton_west]
    set region [$region_block findRegion newton_west]
    if {$group eq "NULL" || $region eq "NULL"} {
      error "newton_region.tcl: no region newton_west to take out"
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    puts "Region newton_west taken out after global placement"
  }
}
