# ============================================================================
# port_drivers.tcl
# Output port drivers raised to the chip's assumed strength
# ============================================================================

# Sourced in the router after the ECO's repair, with the database and Liberty loaded.
# HOLD_CELLS_FILE lists the cells that the ECO's own hold repair inserted and BASE_HOLD_CELLS_FILE
# those of the start layout (eco/base_hold_cells.txt), one instance a line.

set port_driver $::env(PORT_DRIVER)
set floor_cell [expr {[info exists ::env(PORT_DRIVER_FLOOR)] ? $::env(PORT_DRIVER_FLOOR) : "BUFx4"}]
set base_record [expr {[info exists ::env(BASE_HOLD_CELLS_FILE)] ? $::env(BASE_HOLD_CELLS_FILE) \
  : [file join [file dirname [info script]] base_hold_cells.txt]}]
set block [ord::get_db_block]

# Hold records
set hold_cells [dict create]
set absent 0
foreach record [list $::env(HOLD_CELLS_FILE) $base_record] {
  if {[catch {open $record} handle]} {
    utl::error FLW 931 "Port drivers: cannot read the hold record $record."
  }
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      incr absent
      continue
    }
    dict set hold_cells $name 1
  }
  close $handle
}
puts "Port drivers: [dict size $hold_cells] recorded hold cells in the database, $absent recorded cells gone"

# Strength by the output pin's drive resistance in the driver's own library
proc drive_resistance {lib_cell} {
  set pin [lindex [get_lib_pins -of_objects $lib_cell -filter "direction == output"] 0]
  return [get_property $pin drive_resistance]
}

# The kit's delay cells are buffers too. One at a port is either a hold cell or a port buffer
# that the hold repair resized for delay, so only a recorded one is known to be a hold cell.
set delay_cells {^HB[1-4]xp67_}

set resized 0
set kept 0
set passed 0
set strong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set port [$bterm getName]
  set net [$bterm getNet]
  set drivers {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  if {[llength $drivers] != 1} {
    puts "Port drivers: $port passed over, driven by [llength $drivers] cells"
    incr passed
    continue
  }
  set inst [lindex $drivers 0]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]

  if {[dict exists $hold_cells $name]} {
    incr kept
    continue
  }
  if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
    if {$lib_cell eq ""} {
      set kind "has no Liberty view"
    } elseif {[get_property $lib_cell is_inverter]} {
      set kind "is an inverter"
    } elseif {[get_property $lib_cell is_sequential]} {
      set kind "is a register"
    } elseif {[llength [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == input"]] == 0} {
      set kind "drives a constant"
    } else {
      set kind "is a logic gate"
    }
    puts "Port drivers: $port passed over, $name ($master) $kind"
    incr passed
    continue
  }
  if {[regexp $delay_cells $master]} {
    puts "Port drivers: $port passed over, $name ($master) is a delay cell that no hold record names"
    incr passed
    continue
  }

  # Plain buffer: compared with the floor cell of its flavour in the same library
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
    puts "Port drivers: $port passed over, $name ($master) has no threshold flavour"
    incr passed
    continue
  }
  set library [lindex [split [get_full_name $lib_cell] /] 0]
  set floor [get_lib_cells -quiet $library/${floor_cell}_ASAP7_75t_$flavour]
  if {$floor eq ""} {
    utl::error FLW 932 "Port drivers: no ${floor_cell}_ASAP7_75t_$flavour in $library."
  }
  if {[drive_resistance $lib_cell] <= [drive_resistance $floor]} {
    incr strong
    continue
  }
  set target [[ord::get_db] findMaster ${port_driver}_ASAP7_75t_$flavour]
  if {$target eq "NULL"} {
    utl::error FLW 930 "Port drivers: no master ${port_driver}_ASAP7_75t_$flavour."
  }
  puts "Port drivers: $port resized, $name $master to [$target getName]"
  $inst swapMaster $target
  incr resized
}
puts "Port drivers: $resized resized to $port_driver, $kept kept as hold cells, $passed passed over, $strong at $floor_cell strength or more"
