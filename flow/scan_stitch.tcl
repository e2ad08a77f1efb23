# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock port behind buffers, inverters and clock gates
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 931 "No clock port found for [$flop getName]."
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through bands of the given height, so that neighbours in a chain are neighbours on the die
proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  if {[llength $flops] == 0} {
    utl::error FLW 933 "Scan chain $chain has no flops."
  }
  set net [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # The chain's end takes the scan output over from its tie cell
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  $out_port connect $net
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band_height [expr {5 * $dbu}]

set fabric_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root $inst] {
    clk_fabric { lappend fabric_flops $inst }
    clk_core { lappend core_flops $inst }
    default { utl::error FLW 932 "Scan flop [$inst getName] is on neither clock." }
  }
}

# Chain 0 holds the fabric flops, and the core flops are cut into slabs from west to east
stitch 0 [serpentine $fabric_flops $band_height]
set by_x {}
foreach flop $core_flops {
  lappend by_x [list [lindex [location $flop] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set core_chains [expr {$chains - 1}]
set count [llength $by_x]
set lengths [list [llength $fabric_flops]]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  set first [expr {($chain - 1) * $count / $core_chains}]
  set last [expr {$chain * $count / $core_chains - 1}]
  set slab {}
  foreach item [lrange $by_x $first $last] {
    lappend slab [lindex $item 1]
  }
  stitch $chain [serpentine $slab $band_height]
  lappend lengths [llength $slab]
}
puts "Scan chains: [llength $lengths] chains, lengths $lengths"
