# ============================================================================
# pins.tcl
# Pins of release 1.4, placed in the floorplan
# ============================================================================

# Both grades take the same pin shapes and order, so that the chip can take either with no
# floorplan change (plan section 15.1). The pins were placed by side in release 1.2 (frame
# store north over the coordinate SRAMs and the middle of the bank pairs, output stream
# south, the rest west) and have stayed since. flow/pins_release14.tcl holds their layers,
# centres and sizes, written by scripts/pin_script.py from release 1.4's DEF (make pin-script).
# Sourced as FOOTPRINT_TCL, so the IO placement step keeps them.
source [file join [file dirname [info script]] pins_release14.tcl]

set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 922 "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
puts "Pins: [expr {[llength [$block getBTerms]]}] ports, every signal pin at its release 1.4 place"
