# ============================================================================
# check_views.tcl
# Block's Liberty view against its routed netlist, one corner
# ============================================================================
# Run in sta: LIB_FILES, NETLIST, SPEF_FILE, SDC_FILE and VIEW_FILE come from the environment

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Inputs
foreach name {LIB_FILES NETLIST SPEF_FILE SDC_FILE VIEW_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set lib_files $::env(LIB_FILES)
foreach path [concat $lib_files [list $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(VIEW_FILE)]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set helper [file join [file dirname [file normalize [info script]]] check_views.py]
set python [auto_execok python3]
if {$python eq "" || ![file readable $helper]} {
  fail "python3 or $helper is missing"
}
if {[catch {exec $python $helper $::env(VIEW_FILE) << ""} answer]} {
  fail "view not read: [lindex [split $answer "\n"] 0]"
}

# Constraints without driving cells
# The copy is written to a temporary folder, so the SDC must source its helpers by absolute path.
set handle [open $::env(SDC_FILE)]
set sdc_lines [split [read $handle] "\n"]
close $handle
set kept {}
set derate [dict create]
foreach line $sdc_lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    continue
  }
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([-0-9.eE]+)\s*$} $line -> side factor]} {
    dict set derate $side $factor
  }
  lappend kept $line
}
if {![dict exists $derate early] || ![dict exists $derate late]} {
  fail "no design-wide set_timing_derate -early and -late in $::env(SDC_FILE)"
}
set sdc_copy [file tempfile sdc_path check_views.sdc]
puts $sdc_copy [join $kept "\n"]
close $sdc_copy

# Design at the view's corner
set loaded [catch {
  foreach lib $lib_files {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design lens_warper
  read_spef $::env(SPEF_FILE)
  set clock_tree_built 1
  read_sdc $sdc_path
  set_propagated_clock [all_clocks]
} error]
file delete $sdc_path
if {$loaded} {
  fail "design not loaded: $error"
}
if {[info commands mean_clock_arrival] eq ""} {
  fail "the SDC gives no mean_clock_arrival, so the budgets' origin is unknown"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# ----------------------------------------------------------------------------
# Netlist side
# ----------------------------------------------------------------------------
# Figures by {kind port clock clock_edge edge}, each {value scale x1 x2}. The
# scale is the delay that the two timers' difference grows with, and x1 and x2
# are the clock slew and the data slew or load at which the view is read.
set netlist [dict create]

proc keep {key value scale x1 x2} {
  global netlist
  if {![dict exists $netlist $key] || $value > [lindex [dict get $netlist $key] 0]} {
    dict set netlist $key [list $value $scale $x1 $x2]
  }
}

proc port_slew {port} {
  set slew [get_property $port slew_max]
  return [expr {[string is double -strict $slew] ? $slew : 0.0}]
}

# Setup and hold at inputs
# As in the view, setup is the data delay from the port less the capture clock's
# latency, plus the library's check, and hold the reverse. The 20 worst paths of
# each path group stand for a port, because under exceptions the order by slack
# is not the order by check.
set paths_per_group 20
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set data_slew [port_slew $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      set ends [find_timing_paths -${edge}_from $port -path_delay $side \
                  -group_path_count $paths_per_group -endpoint_path_count 1]
      foreach end $ends {
        set clock_path [$end target_clk_path]
        if {!([$end is_check] || [$end is_path_delay]) || $clock_path eq "NULL" || $clock_path eq ""} {
          continue
        }
        set clock [$end target_clk]
        set clock_edge [[$end target_clk_edge] transition]
        set clock_edge [expr {$clock_edge eq "^" ? "rise" : "fall"}]
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[ps [$end data_arrival_time]] - $start}]
        set latency [ps [expr {[$clock_path arrival] - [[$end target_clk_edge] time]}]]
        set margin [ps [$end margin]]
        set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        set clock_slew [port_slew [lindex [get_property $clock sources] 0]]
        keep [list $kind $name [get_name $clock] $clock_edge $edge] $value [expr {abs($data) + abs($latency)}] \
          $clock_slew $data_slew
      }
    }
  }
}

# Clock to output
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr {[sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]}]
  foreach clock [all_clocks] {
    set launch [ps [lindex [$clock waveform] 0]]
    set clock_slew [port_slew [lindex [get_property $clock sources] 0]]
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $side] {
          set first [get_property [lindex [get_property $end points] 0] pin]
          if {[get_property $first is_port]} {
            fail "$name is reached from input [get_full_name $first], and combinational arcs are not compared"
          }
          set value [expr {[ps [$end data_arrival_time]] - $launch}]
          keep [list output_$side $name [get_name $clock] rise $edge] \
            [expr {$side eq "max" ? $value : -$value}] $value $clock_slew $load
        }
      }
    }
  }
}

# Clock insertion at the sinks
# SRAM clock pins count as sinks, as they do in the view.
set means [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set waveform [lmap time [$clock waveform] { ps $time }]
  set clock_slew [port_slew [lindex [get_property $clock sources] 0]]
  set sinks [all_registers -clock $clock -clock_pins]
  if {![llength $sinks]} {
    fail "$clock_name reaches no register"
  }
  foreach edge {rise fall} edge_time $waveform {
    foreach sink $sinks {
      set early [get_property $sink arrival_min_$edge]
      set late [get_property $sink arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        continue
      }
      keep [list tree_min $clock_name $clock_name $edge $edge] [expr {$edge_time - $early}] [expr {$early - $edge_time}] \
        $clock_slew 0
      keep [list tree_max $clock_name $clock_name $edge $edge] [expr {$late - $edge_time}] [expr {$late - $edge_time}] \
        $clock_slew 0
    }
  }
  dict set means $clock_name [mean_clock_arrival $clock_name]
}

if {![dict size $netlist]} {
  fail "the netlist gave no port timing to compare"
}

# ----------------------------------------------------------------------------
# View side
# ----------------------------------------------------------------------------
set queries {}
dict for {key entry} $netlist {
  lassign $entry value scale x1 x2
  lappend queries [join [concat $key $x1 $x2]]
}
if {[catch {exec $python $helper $::env(VIEW_FILE) << [join $queries "\n"]} answer]} {
  fail "view not read: [lindex [split $answer "\n"] 0]"
}
set view [dict create]
set view_only {}
foreach line [split $answer "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "extra"} {
    lappend view_only [lrange $words 1 end]
  } elseif {[llength $words] >= 6} {
    dict set view [lrange $words 0 4] [lrange $words 5 end]
  }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# The view carries clock-to-output and insertion without the derate, which the
# top applies to them as to any cell delay. Setup and hold carry it already,
# because a derate does not scale checks. Each difference may reach the table's
# chord error plus 0.3 % of the path's delay, at least 0.5 ps, for the two timers.
set timer_share 0.003
set timer_floor 0.5

set compared 0
set missing {}
set over {}
set worst [dict create]
set insertion [dict create]
puts [format "%-10s %-22s %-10s %-4s %-4s %9s %7s %9s %9s %8s %7s" \
  kind port clock ck edge view derate "view*der" netlist diff tol]
foreach key [lsort [dict keys $netlist]] {
  lassign $key kind port clock clock_edge edge
  lassign [dict get $netlist $key] value scale x1 x2
  set reply [expr {[dict exists $view $key] ? [dict get $view $key] : "missing"}]
  if {[lindex $reply 0] eq "missing"} {
    puts [format "%-10s %-22s %-10s %-4s %-4s arc not found in the view" {*}$key]
    lappend missing $key
    continue
  }
  lassign $reply view_value chord pin_cap
  switch -- $kind {
    output_min - tree_min {
      set factor [dict get $derate early]
      set value [expr {-$value}]
    }
    output_max - tree_max {
      set factor [dict get $derate late]
    }
    default {
      set factor 1.0
    }
  }
  set expected [expr {$view_value * $factor}]
  set diff [expr {$value - $expected}]
  set tol [expr {$chord * $factor + max($timer_floor, $timer_share * $scale)}]
  set flag [expr {abs($diff) > $tol ? " OVER" : ""}]
  puts [format "%-10s %-22s %-10s %-4s %-4s %9.2f %7.3f %9.2f %9.2f %8.2f %7.2f%s" \
    $kind $port $clock $clock_edge $edge $view_value $factor $expected $value $diff $tol $flag]
  incr compared
  if {$flag ne ""} {
    lappend over [list $diff $tol $key]
  }
  if {![dict exists $worst $kind] || abs($diff) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $diff $key]
  }
  if {[string match tree_* $kind]} {
    dict set insertion $clock $clock_edge $kind $expected
  }
}

# Origin of the port budgets
# The view gives the earliest and the latest sink, so the mean arrival that the
# budgets count from can only be held to lie between them.
foreach clock [lsort [dict keys $means]] {
  set mean [dict get $means $clock]
  if {![dict exists $insertion $clock rise tree_min] || ![dict exists $insertion $clock rise tree_max]} {
    continue
  }
  set low [dict get $insertion $clock rise tree_min]
  set high [dict get $insertion $clock rise tree_max]
  set middle [expr {($low + $high) / 2}]
  set diff [expr {$mean - $middle}]
  set tol [expr {($high - $low) / 2}]
  set flag [expr {abs($diff) > $tol ? " OVER" : ""}]
  puts [format "%-10s %-22s %-10s %-4s %-4s %9.2f %7s %9.2f %9.2f %8.2f %7.2f%s" \
    mean $clock $clock rise rise $middle - $middle $mean $diff $tol $flag]
  puts [format "FIGURE views_%s_mean_arrival_ps %.2f" $clock $mean]
  puts [format "FIGURE views_%s_mean_after_earliest_sink_ps %.2f" $clock [expr {$mean - $low}]]
  puts [format "FIGURE views_%s_mean_before_latest_sink_ps %.2f" $clock [expr {$high - $mean}]]
  incr compared
  if {$flag ne ""} {
    lappend over [list $diff $tol [list mean $clock $clock rise rise]]
  }
}

foreach key $view_only {
  puts [format "%-10s %-22s %-10s %-4s %-4s view only: no timed path in the netlist" {*}$key]
}

# Figures and verdict
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] diff key
  puts [format "FIGURE views_%s_worst_diff_ps %.2f (%s)" $kind $diff [join [lrange $key 1 end]]]
}
puts "FIGURE views_compared $compared"
puts "FIGURE views_over_tolerance [llength $over]"
puts "FIGURE views_arcs_not_found [llength $missing]"
puts "FIGURE views_view_only_arcs [llength $view_only]"

set failed 0
if {$compared == 0} {
  puts "FAIL nothing was compared"
  set failed 1
}
if {[llength $missing]} {
  puts "FAIL [llength $missing] arcs not found in the view, first [join [lindex $missing 0]]"
  set failed 1
}
if {[llength $over]} {
  set ranked [lsort -real -decreasing -index 0 [lmap item $over { list [expr {abs([lindex $item 0]) - [lindex $item 1]}] {*}$item }]]
  lassign [lindex $ranked 0] excess diff tol key
  puts [format "FAIL %d differences over tolerance, worst %s by %.2f ps against %.2f ps" \
    [llength $over] [join $key] $diff $tol]
  set failed 1
}
exit $failed
