# ============================================================================
# repair.tcl
# Parasitics, timing repair, routing and fill after the patch
# ============================================================================

set stage_start [clock milliseconds]
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow timing_summary.tcl]
load_design 6_patched.odb 6_patched.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(ROUTER_SETUP_TCL)]} {
  source $::env(ROUTER_SETUP_TCL)
}
set block [ord::get_db_block]
set summary $::env(REPORTS_DIR)/11_repair.txt
file delete $summary

# The patch changed nets and placed cells, so the wires are extracted again
# before any repair reads their delays.
define_process_corner -ext_model_index 0 X
proc extract_routed {spef_file} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef $spef_file
}
extract_routed $::env(RESULTS_DIR)/11_patched.spef
write_timing_summary $summary "Patched, before repair"

remove_fillers
global_route -start_incremental

# Start cells and the nets that the patch left alone are held, so that the
# repair works on the patch: it sizes new cells and buffers the patched nets,
# and paths of the start layout keep the timing that release 1.2 signed off.
source $::env(PATCH_TCL)
set new_cells {}
foreach cell $patch_cells {
  dict set new_cells [lindex $cell 0] 1
}
set new_nets {}
foreach name $patch_nets {
  dict set new_nets $name 1
}
foreach connection $patch_connections {
  dict set new_nets [lindex $connection 2] 1
}
set start_touch {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_cells $name] && ![string match spare_* $name]} {
    dict set start_touch $name [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
set net_touch {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $new_nets $name] && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
    dict set net_touch $name [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}

# The repair legalizes the cells that it adds, and would push start cells
# aside to make room, so they are locked until the routes are done.
set placed_status {}
dict for {name touch} $start_touch {
  set inst [$block findInst $name]
  dict set placed_status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
set before_hold [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Cells that the hold repair inserted, recorded for the port-driver step
set hold_file [open $::env(HOLD_CELLS_FILE) w]
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    puts $hold_file [$inst getName]
  }
}
close $hold_file

# Paths through the patch that still lack the margin take faster thresholds on
# the start cells along them. The flavours share one footprint, so no cell
# moves and no wire changes.
dict for {name touch} $start_touch {
  set inst [$block findInst $name]
  $inst setDoNotTouch $touch
  $inst setPlacementStatus [dict get $placed_status $name]
}
set before_swap {}
foreach inst [$block getInsts] {
  dict set before_swap [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp -skip_placing_again \
  -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
set swapped 0
set swap_file [open $::env(RESULTS_DIR)/11_start_swaps.txt w]
dict for {name before} $before_swap {
  lassign $before master location
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "The threshold pass removed $name."
  }
  if {[$inst getLocation] ne $location} {
    utl::error FLW 961 "The threshold pass moved $name."
  }
  if {[[$inst getMaster] getName] ne $master && [dict exists $start_touch $name]} {
    puts $swap_file "$name $master [[$inst getMaster] getName]"
    incr swapped
  }
}
close $swap_file
puts "Start cells swapped to another threshold: $swapped"
dict for {name status} $placed_status {
  [$block findInst $name] setPlacementStatus LOCKED
}

# Output ports keep a driver of the chip driver's strength, hold cells excepted
source [file join [file dirname [info script]] port_drivers.tcl]
dict for {name touch} $net_touch {
  [$block findNet $name] setDoNotTouch $touch
}
detailed_placement

# New cells may have moved in the repair and the legalization, so every net
# of a cell that is not a locked start cell is routed again.
set rerouted {}
foreach inst [$block getInsts] {
  if {[dict exists $start_touch [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set rerouted [$net getName] 1
    }
  }
}
dict for {name unused} $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/11_repair_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
dict for {name status} $placed_status {
  [$block findInst $name] setPlacementStatus $status
}

extract_routed $::env(RESULTS_DIR)/11_repaired.spef
write_timing_summary $summary "Repaired and routed"
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $summary
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $summary

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "Repair elapsed: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
