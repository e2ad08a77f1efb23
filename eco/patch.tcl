# ============================================================================
# patch.tcl
# Functional patch and spare cells on the routed layout
# ============================================================================

set stage_start [clock milliseconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(ROUTER_SETUP_TCL)]} {
  source $::env(ROUTER_SETUP_TCL)
}
set db [ord::get_db]
set block [ord::get_db_block]

# Cells of the start layout, held in place while new cells are legalized
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

source $::env(PATCH_TCL)

remove_fillers
global_route -start_incremental

# Edits written by patch_cones.py
set touched_nets {}
foreach name $patch_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "Cell $name to sweep is not in the layout."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      lappend touched_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}
foreach name $patch_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 951 "Net $name of the patch is already in the layout."
  }
  odb::dbNet_create $block $name
}
foreach cell $patch_cells {
  lassign $cell name master_name x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 952 "No cell $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach connection $patch_connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 953 "Connection $inst_name/$pin to $net_name names a missing cell or net."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 954 "Cell $inst_name has no pin $pin."
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend touched_nets [$old_net getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_nets $net_name
}
global_connect
puts "Patch: [llength $patch_cells] cells added, [llength $patch_removed] swept, [llength $patch_connections] pins connected"

source [file join [file dirname [info script]] spare_cells.tcl]

# Only new cells move: every start cell is locked through legalization and routing
set placed_status {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set placed_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement

# Wires of every net whose pins changed or moved are routed again: the
# patched nets, those of removed cells and every net of a new cell
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        lappend touched_nets [$net getName]
      }
    }
  }
}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/10_patch_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The router moves cells beside congested pins unless they are locked, so
# start cells stay locked until the routes are done.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_status $name]} {
    $inst setPlacementStatus [dict get $placed_status $name]
  }
}

write_db $::env(RESULTS_DIR)/6_patched.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_patched.sdc
puts [format "Patch elapsed: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
