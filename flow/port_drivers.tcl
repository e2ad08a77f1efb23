# ============================================================================
# port_drivers.tcl
# Output ports driven by a buffer at least as strong as the chip's assumed driver
# ============================================================================

# Sourced by eco.tcl inside its incremental routing, before its repairs.
#
# Sign-off times the block's inputs as driven by a BUFx4 of the chip (constraints/func.sdc),
# and the chip sees the block's outputs through the views. The flow's port buffers start as the
# smallest buffer, and with the placement's repair kept virtual nothing upsizes them where the
# output paths have slack: on the first release 1.2 layout 160 outputs were driven by
# HB1xp67, with transitions of about 100 ps at the 4 fF port load. The views' output arcs
# interpolate such a driver's delay over the load worst: the slow view stood 1.59 ps off the
# routed netlist on an AHB read data output, and 0.98 ps with BUFx4f drivers on the same
# wires (runs/r12_clock_eco.rst). Each output whose driver is a buffer weaker than PORT_DRIVER
# takes that cell, of the same threshold flavour; the ECO then legalizes, routes and repairs. A
# delay cell that the hold repair put at a port (named hold<N>) stays as it is, since its delay
# is what the repair bought.

set port_driver $::env(PORT_DRIVER)
set block [ord::get_db_block]
set weaker {^(HB[1-4]xp67|BUFx2|BUFx3)_ASAP7_75t_(L|SL|R)$}
set resized 0
set kept [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]] && [regexp $weaker $name -> size flavour]} {
      set master [[ord::get_db] findMaster ${port_driver}_ASAP7_75t_$flavour]
      if {$master eq "NULL"} {
        utl::error FLW 930 "Port drivers: no master ${port_driver}_ASAP7_75t_$flavour."
      }
      $inst swapMaster $master
      incr resized
    } else {
      dict incr kept $name
    }
  }
}
puts "Port drivers: $resized output drivers resized to $port_driver; kept: $kept"
