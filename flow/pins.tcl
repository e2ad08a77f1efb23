# ============================================================================
# pins.tcl
# Pin placement by side
# ============================================================================

# Frame store north, output stream south, the rest west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# West and east ends of the macros whose instance names match
proc macro_span {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west ""
  set east ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    if {$west eq "" || $lx < $west} { set west $lx }
    if {$east eq "" || $ux > $east} { set east $ux }
  }
  if {$west eq ""} {
    utl::error FLW 921 "No macro matches $pattern."
  }
  list $west $east
}

lassign [macro_span *u_coord_ram*] coord_west coord_east
lassign [macro_span *u_cache_*] bank_west bank_east
set bank_quarter [expr {($bank_east - $bank_west) / 4}]
set middle_west [expr {$bank_west + $bank_quarter}]
set middle_east [expr {$bank_east - $bank_quarter}]

set request_pins [ports_matching {fs_req_*}]
set read_pins    [ports_matching {fs_rd_*}]
set stream_pins  [ports_matching {out_*}]
set west_pins    [ports_matching {clk_* rst_* ahb_* frame_start scan_*}]

set_io_pin_constraint -pin_names $request_pins -region [format "top:%.3f-%.3f" $coord_west $coord_east]
set_io_pin_constraint -pin_names $read_pins -region [format "top:%.3f-%.3f" $middle_west $middle_east]
set_io_pin_constraint -pin_names $stream_pins -region [format "bottom:%.3f-%.3f" $middle_west $middle_east]
set_io_pin_constraint -pin_names $west_pins -region left:*

puts [format "Pins: %d north over the coordinate SRAMs (%.1f to %.1f um), %d north and %d south over the middle of the bank pairs (%.1f to %.1f um), %d west" \
  [llength $request_pins] $coord_west $coord_east [llength $read_pins] [llength $stream_pins] $middle_west $middle_east [llength $west_pins]]

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set unplaced [expr {$signal_ports - [llength $request_pins] - [llength $read_pins] - [llength $stream_pins] - [llength $west_pins]}]
if {$unplaced != 0} {
  utl::error FLW 922 "$unplaced ports have no side."
}
