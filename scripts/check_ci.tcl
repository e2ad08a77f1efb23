# ============================================================================
# check_ci.tcl
# Constraint queries and layout checks of the CI flow
# ============================================================================

source [file join [file dirname [info script]] load_design.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Every query of the constraints finds something
# A query with -quiet may find nothing on purpose, as current_design's own lookups do.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query real_$query
  proc $query {args} [format {
    set found [real_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $query]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ""
  rename real_$query $query
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Every endpoint timed
estimate_parasitics -placement
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split $setup_text "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing: [string trim $line]"
  }
}

# Macros fixed inside the core, on rows and sites, and apart
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % $row_height != 0 || ([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "macro $name is off the row grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supply pins on their nets, and each supply net joined up
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  lappend failures "$open_pins supply pins are on no net"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net_name -error_file $::env(CHECK_DIR)/$net_name.grid.rpt} message]} {
    lappend failures "supply $net_name: $message"
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(CHECK_DIR)/lens_warper.v

foreach failure $failures {
  puts "FAIL $failure"
}
puts "Flow checks: [llength $macros] macros, [llength $failures] failures"
if {[llength $failures] > 0} {
  exit 1
}
