# ============================================================================
# check_floorplan.tcl
# Floorplan settings and outline against their targets
# ============================================================================

set failures {}
proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

# Flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  dict get $::settings $name
}
check {[setting CORE_WIDTH] == 502.416} "CORE_WIDTH is [setting CORE_WIDTH], not 502.416"
check {[setting CORE_HEIGHT] == 125.280} "CORE_HEIGHT is [setting CORE_HEIGHT], not 125.280"
check {[setting CORE_MARGIN] == 2.16} "CORE_MARGIN is [setting CORE_MARGIN], not 2.16"
check {[setting MACRO_HALO] == 2} "MACRO_HALO is [setting MACRO_HALO], not 2"
check {[setting BACK_GAP] == 0.1} "BACK_GAP is [setting BACK_GAP], not 0.1"
check {[setting CACHE_CHANNEL] == 8} "CACHE_CHANNEL is [setting CACHE_CHANNEL], not 8"
check {[setting EAST_END] == 4} "EAST_END is [setting EAST_END], not 4"
check {[setting COORD_CHANNEL] == 12} "COORD_CHANNEL is [setting COORD_CHANNEL], not 12"
check {[setting SCAN_CHAINS] == 20} "SCAN_CHAINS is [setting SCAN_CHAINS], not 20"
check {[setting MAX_ROUTING_LAYER] eq "M7"} "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M7"

# Placed design, and the synthesized area that the floorplan started from
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

set start_property [odb::dbDoubleProperty_find $block start_area_um2]
check {$start_property ne "NULL"} "the floorplan left no start area"
set start_area [expr {$start_property eq "NULL" ? 0.0 : [$start_property getValue]}]

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
# 54% of start utilization fixed the outline at RTL freeze, and the outline stays that of RTL
# freeze for every later netlist, the 1.2 GHz grade's included (plan section 15.6), so the
# figure is reported and the outline is what is held
puts [format "FIGURE start_utilization_pct %.2f" $utilization]
check {abs($core_width - 502.416) < 0.001 && abs($core_height - 125.280) < 0.001} \
  [format "core %.3f x %.3f um, not the outline of RTL freeze" $core_width $core_height]
check {abs($core_width / $core_height - 4.0) <= 0.1} [format "core aspect %.2f, not 4:1" [expr {$core_width / $core_height}]]

# One macro row at mid-height, west to east, facing partners: each half of a bank A faces the
# same half of bank B
set expected {*u_coord_ram0* MY *u_coord_ram1* R0}
foreach bank {0 1 2 3} {
  foreach half {lo hi} {
    lappend expected *u_cache_a${bank}*u_sram_${half}* MY *u_cache_b${bank}*u_sram_${half}* R0
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
check {[llength $macros] == 18} "[llength $macros] macros, not 18"
set row_y ""
set previous ""
foreach item $macros {pattern orientation} $expected {
  set inst [lindex $item 1]
  if {$inst eq ""} {
    break
  }
  set name [$inst getName]
  set box [$inst getBBox]
  check {[string match $pattern $name]} "macro $name stands where $pattern belongs"
  check {[$inst getOrient] eq $orientation} "macro $name is [$inst getOrient], not $orientation"
  if {$row_y eq ""} {
    set row_y [$box yMin]
  }
  check {[$box yMin] == $row_y} "macro $name is out of the row"
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 - ([$core yMin] + [$core yMax]) / 2.0}]
  check {abs([um $middle]) <= 2.2} [format "macro %s is %.2f um off mid-height" $name [um $middle]]

  # The coordinate and cache channels, and 4 um and a hard blockage where two stand back to back
  if {$previous ne ""} {
    set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    set previous_orientation [$previous getOrient]
    if {[string match *u_coord_ram1* $name]} {
      check {abs($gap - [setting COORD_CHANNEL]) < 0.06} [format "coordinate channel %.3f um" $gap]
    } elseif {$previous_orientation eq "MY" && $orientation eq "R0"} {
      check {abs($gap - [setting CACHE_CHANNEL]) < 0.06} [format "cache channel %.3f um before %s" $gap $name]
    } elseif {$previous_orientation eq "R0" && $orientation eq "MY"} {
      check {abs($gap - [setting BACK_GAP]) < 0.06} [format "back-to-back gap %.3f um before %s" $gap $name]
      set covered [expr {$gap < 0.06}]
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= [[$previous getBBox] xMax] && [$area xMax] >= [$box xMin]} {
          set covered 1
        }
      }
      check {$covered} "no hard blockage between [$previous getName] and $name"
    }
  }
  set previous $inst
}

# East end of the row
if {$previous ne ""} {
  set east_end [um [expr {[$core xMax] - [[$previous getBBox] xMax]}]]
  # Each gap is rounded up to the site grid, which takes up to a site from the east end
  check {$east_end > [setting EAST_END] - 1.0 && $east_end < [setting EAST_END] + 0.06} [format "east end %.3f um" $east_end]
}

# Macro halos free of cells
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach item $macros {
    set macro_box [[lindex $item 1] getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders cells inside a macro halo"

# Pin sides and spans
proc span {pattern} {
  set west ""
  set east ""
  foreach item $::macros {
    set inst [lindex $item 1]
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      if {$west eq "" || [$box xMin] < $west} { set west [$box xMin] }
      if {$east eq "" || [$box xMax] > $east} { set east [$box xMax] }
    }
  }
  list $west $east
}
lassign [span *u_coord_ram*] coord_west coord_east
lassign [span *u_cache_*] bank_west bank_east
# Stream and read data pins stand over the cache row. They are release 1.5's (drop-in), which
# stood over the middle half of its shorter row.
set die [$block getDieArea]
set wrong_pins {}
set max_layer [[[$block getTech] findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        check {[[$shape getTechLayer] getName] eq "M9"} "supply pin $name on [[$shape getTechLayer] getName]"
      }
    }
    continue
  }
  if {[llength $pins] != 1} {
    lappend wrong_pins "$name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
    lappend wrong_pins "$name on [[$shape getTechLayer] getName]"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set on_north [expr {[$box yMax] == [$die yMax]}]
  set on_south [expr {[$box yMin] == [$die yMin]}]
  set on_west [expr {[$box xMin] == [$die xMin]}]
  if {[string match fs_req_* $name]} {
    set right [expr {$on_north && $x >= $coord_west && $x <= $coord_east}]
  } elseif {[string match fs_rd_* $name]} {
    set right [expr {$on_north && $x >= $bank_west && $x <= $bank_east}]
  } elseif {[string match out_* $name]} {
    set right [expr {$on_south && $x >= $bank_west && $x <= $bank_east}]
  } else {
    set right $on_west
  }
  if {!$right} {
    lappend wrong_pins "$name at [um $x] [um [$box yMin]]"
  }
}
check {[llength $wrong_pins] == 0} "pins off their side: [lrange $wrong_pins 0 9]"

# Scan chains, traced back from each scan output through buffers
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {none {}}
}
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "inst"} {
      return ""
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Spare flops (flow/spare_cells.tcl) stay off the chains, with their inputs tied low
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
      check {[[[$inst findITerm SI] getNet] getName] eq [[[$inst findITerm D] getNet] getName]} \
        "spare flop [$inst getName] is not tied"
    } else {
      incr scan_flops
    }
  }
}
set chains [setting SCAN_CHAINS]
set chained 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set ends ""
  while {1} {
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      check {$source eq "scan_in\[$chain\]"} "chain $chain starts at $source"
      break
    }
    if {$kind ne "inst"} {
      lappend failures "chain $chain is broken"
      break
    }
    set master [[$source getMaster] getName]
    if {[string match SDF* $master]} {
      incr length
      if {$ends eq ""} {
        set ends [$source getName]
      }
      set clock [clock_port $source]
      if {[lsearch -exact $clocks $clock] < 0} {
        lappend clocks $clock
      }
      set net [[$source findITerm SI] getNet]
    } elseif {[$source findITerm A] ne "NULL"} {
      set net [[$source findITerm A] getNet]
    } else {
      lappend failures "chain $chain passes $master"
      break
    }
    if {$net eq "NULL"} {
      lappend failures "chain $chain is open"
      break
    }
  }
  set expected_clock [expr {$chain == 0 ? "clk_fabric" : "clk_core"}]
  check {$clocks eq [list $expected_clock]} "chain $chain runs on $clocks"
  check {$length > 0 && $length <= 1100} "chain $chain holds $length flops"
  lappend lengths $length
  incr chained $length
}
check {$chained == $scan_flops} "$chained of $scan_flops scan flops are on a chain"

puts [format "Floorplan: core %.2f x %.2f um, start utilization %.2f%%, %d macros" $core_width $core_height $utilization [llength $macros]]
puts "Scan: [llength $lengths] chains, lengths $lengths, $spare_flops spare flops off the chains"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "Floorplan check: [llength $failures] failures"
  exit 1
}
puts "Floorplan check: passed"
