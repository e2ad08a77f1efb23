# ============================================================================
# cts_prepare.tcl
# Before the clock tree: wire model and SRAM clock pins
# ============================================================================

if {[info exists ::env(ROUTER_SETUP_TCL)]} {
  source $::env(ROUTER_SETUP_TCL)
}

# Clock wires are priced as M5, where the trunks run
set_wire_rc -clock -layer M5

# SRAM clock pins leave the net before the tree is built. The builder would give them a macro
# tree of their own, clocked far ahead of the registers, and hold repair would pay for it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held apart"
