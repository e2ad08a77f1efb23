# ============================================================================
# clock_eco.tcl
# Clock nets with slow edges on the routed layout, mended before the ECO's repairs
# ============================================================================

# Sourced by eco.tcl inside its incremental routing, on extracted wires.
#
# The tree builder aims its slew at register clock pins only (4/5 of -max_sink_slew). The pins
# of its upper levels, clock gates and tree buffers, have no aim, and the SRAM clock buffers that
# cts_finish.tcl hangs on the tree afterwards add wire to the branches that they tap. On the
# release 1.2 layout the worst clock pins stood on three nets: a leaf net driving six gates and
# buffers over 90 um with two SRAM clock buffers on it, a leaf net driving seven clock gates over
# 98 um, and an SRAM clock net whose buffer stood halfway along 111 um, so that 55 um of wire led
# to the SRAM's 25 fF pin.
#
# A clock net whose worst pin slew at any corner exceeds CLOCK_ECO_SLEW (ps, the tree's
# -max_sink_slew) is mended here:
# - a net with two or more loads gets a second driver of the same cell, fed from the driver's
#   own input net; the loads split into two groups by place, and the new driver takes the group
#   farther from the old one, standing halfway between the old driver and that group's centre;
# - a net with one load, an SRAM clock net, keeps its driver, which moves along the line to the
#   load to the point where both wires carry the same Elmore delay, so that the short wire
#   drives the SRAM's 25 fF pin and the long one a buffer input of 2.3 fF.
# Both keep every register's clock behind the same number of cells, and the repairs that follow
# in eco.tcl time the moved edges.

proc clock_eco_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc clock_eco_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [clock_eco_um [expr {([$box xMin] + [$box xMax]) / 2}]] [clock_eco_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_eco_pin_centre {iterm} {
  set box [$iterm getBBox]
  list [clock_eco_um [expr {([$box xMin] + [$box xMax]) / 2}]] [clock_eco_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst slew over every corner at a pin, in the time unit of the libraries (ps)
proc clock_eco_pin_slew {pin_name} {
  set pin [get_pins $pin_name]
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew eq "" || $slew eq "INF"} {
      utl::error FLW 920 "Clock ECO: no slew at $pin_name."
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc clock_eco_lib_pin_cap {iterm} {
  set inst [$iterm getInst]
  set lib_pin [get_lib_pins -quiet "*/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $lib_pin] == 0} {
    utl::error FLW 923 "Clock ECO: no Liberty pin for [$inst getName]/[[$iterm getMTerm] getName]."
  }
  set cap [get_property [lindex $lib_pin 0] capacitance]
  if {$cap eq ""} {
    utl::error FLW 921 "Clock ECO: no capacitance for [$inst getName]/[[$iterm getMTerm] getName]."
  }
  return $cap
}

# Distance from the load (0 to length) at which both wires carry the same Elmore delay
proc clock_eco_balance_point {length wire_cap load_cap driver_side_cap} {
  set low 0.0
  set high $length
  for {set i 0} {$i < 60} {incr i} {
    set x [expr {($low + $high) / 2.0}]
    set load_side [expr {$x * ($wire_cap * $x / 2.0 + $load_cap)}]
    set driver_side [expr {($length - $x) * ($wire_cap * ($length - $x) / 2.0 + $driver_side_cap)}]
    if {$load_side < $driver_side} {
      set low $x
    } else {
      set high $x
    }
  }
  return [expr {($low + $high) / 2.0}]
}

# Two groups of loads by place: two means, started at the loads farthest apart
proc clock_eco_split {loads} {
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[clock_eco_centre $iterm]]
  }
  set best -1
  foreach a $points {
    foreach b $points {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $best} {
        set best $d
        set ca [lrange $a 1 2]
        set cb [lrange $b 1 2]
      }
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set group_a {}
    set group_b {}
    foreach p $points {
      lassign $p iterm x y
      set da [expr {abs($x - [lindex $ca 0]) + abs($y - [lindex $ca 1])}]
      set db [expr {abs($x - [lindex $cb 0]) + abs($y - [lindex $cb 1])}]
      if {$da <= $db} {
        lappend group_a $p
      } else {
        lappend group_b $p
      }
    }
    foreach name {a b} {
      set group [set group_$name]
      if {[llength $group] == 0} {
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach p $group {
        set sx [expr {$sx + [lindex $p 1]}]
        set sy [expr {$sy + [lindex $p 2]}]
      }
      set c$name [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  list $group_a $ca $group_b $cb
}

set clock_eco_limit $::env(CLOCK_ECO_SLEW)
set clock_eco_wire_cap $::env(CLOCK_ECO_WIRE_CAP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock nets driven by a buffer, with their worst load slew
set clock_eco_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm $loads {
    set slew [clock_eco_pin_slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > $clock_eco_limit} {
    lappend clock_eco_nets [list $net $driver $loads $worst]
  }
}
puts "Clock ECO: [llength $clock_eco_nets] clock nets over $clock_eco_limit ps"

set clock_eco_count 0
foreach item $clock_eco_nets {
  lassign $item net driver loads worst
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  lassign [clock_eco_centre $driver] dx dy
  if {[llength $loads] == 1} {
    # One load: the driver moves to the balance point on the way to it
    set load [lindex $loads 0]
    lassign [clock_eco_pin_centre $load] lx ly
    set input ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set feed_driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed_driver $iterm
      }
    }
    if {$feed_driver eq ""} {
      puts [format "Clock ECO: %s (%.1f ps) left as it is: its driver is fed by a port" [$net getName] $worst]
      continue
    }
    lassign [clock_eco_centre $feed_driver] fx fy
    set length [expr {abs($lx - $fx) + abs($ly - $fy)}]
    set load_cap [clock_eco_lib_pin_cap $load]
    set input_cap [clock_eco_lib_pin_cap $input]
    set x [clock_eco_balance_point $length $clock_eco_wire_cap $load_cap $input_cap]
    puts [format "Clock ECO: %s load %.4g, buffer input %.4g, wire %.4g a micron" [$net getName] $load_cap $input_cap $clock_eco_wire_cap]
    set share [expr {$length > 0 ? ($length - $x) / $length : 0.0}]
    set nx [expr {$fx + $share * ($lx - $fx)}]
    set ny [expr {$fy + $share * ($ly - $fy)}]
    $driver_inst setLocation [expr {round($nx * $dbu)}] [expr {round($ny * $dbu)}]
    $driver_inst setPlacementStatus PLACED
    puts [format "Clock ECO: %s (%.1f ps) driver %s moved from (%.1f, %.1f) to (%.1f, %.1f), %.1f of %.1f um from its load" \
      [$net getName] $worst [$driver_inst getName] $dx $dy $nx $ny $x $length]
    continue
  }

  # Several loads: a second driver takes the far group. Its input loads the driver's own input
  # net, so the net must be driven by a buffer: a clock gate's output drives far less, and on
  # release 1.2 a second driver behind a gate slowed the gate's own net to 55.8 ps at SS.
  set feed_driver ""
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set feed_driver [$other getInst]
        }
      }
    }
  }
  if {$feed_driver eq "" || ![string match BUF* [[$feed_driver getMaster] getName]]} {
    puts [format "Clock ECO: %s (%.1f ps) left as it is: its driver is fed by %s, not by a buffer" \
      [$net getName] $worst [expr {$feed_driver eq "" ? "a port" : [[$feed_driver getMaster] getName]}]]
    continue
  }
  lassign [clock_eco_split $loads] group_a centre_a group_b centre_b
  set da [expr {abs([lindex $centre_a 0] - $dx) + abs([lindex $centre_a 1] - $dy)}]
  set db [expr {abs([lindex $centre_b 0] - $dx) + abs([lindex $centre_b 1] - $dy)}]
  if {$da > $db} {
    set far $group_a
    set far_centre $centre_a
  } else {
    set far $group_b
    set far_centre $centre_b
  }
  if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
    utl::error FLW 922 "Clock ECO: the loads of [$net getName] do not split."
  }
  incr clock_eco_count
  set clone [odb::dbInst_create $block $master "clock_eco_buffer_$clock_eco_count"]
  set clone_net [odb::dbNet_create $block "clock_eco_net_$clock_eco_count"]
  $clone_net setSigType CLOCK
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $clone_net setNonDefaultRule $rule
  }
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  foreach iterm [$clone getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $clone_net
    }
  }
  set names {}
  foreach p $far {
    set iterm [lindex $p 0]
    $iterm disconnect
    $iterm connect $clone_net
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set nx [expr {($dx + [lindex $far_centre 0]) / 2.0}]
  set ny [expr {($dy + [lindex $far_centre 1]) / 2.0}]
  $clone setLocation [expr {round($nx * $dbu)}] [expr {round($ny * $dbu)}]
  $clone setPlacementStatus PLACED
  puts [format "Clock ECO: %s (%.1f ps) split, %s at (%.1f, %.1f) takes %d of %d loads: %s" \
    [$net getName] $worst [$clone getName] $nx $ny [llength $far] [llength $loads] [join $names " "]]
}
global_connect
