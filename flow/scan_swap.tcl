# ============================================================================
# scan_swap.tcl
# Flops swapped for scan flops after the floorplan
# ============================================================================

proc synchronizer_prefixes {} {
  set prefixes {}
  set list_file [open $::env(SYNCHRONIZER_LIST)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend prefixes "$line."
    }
  }
  close $list_file
  return $prefixes
}

proc is_synchronizer_stage {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L, DFFLQNx1_ASAP7_75t_SL becomes SDFLx1_ASAP7_75t_SL
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}${drive}${suffix}"
  }
  return ""
}

# Every flop but the synchronizer stages becomes its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set prefixes [synchronizer_prefixes]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchronizer_stage $name $prefixes]} {
    incr kept
    continue
  }
  set twin_name [scan_twin $master_name]
  set twin [$db findMaster $twin_name]
  if {$twin_name eq "" || $twin eq "NULL"} {
    utl::error FLW 901 "Flop $name ($master_name) has no scan twin."
  }

  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops, $kept synchronizer stages kept"
