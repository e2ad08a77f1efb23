# ============================================================================
# timing_gate.tcl
# Written netlist and SPEF timed against the release bars
# ============================================================================

# Run in sta, one session for each corner and mode, with LIB_FILES, NETLIST, SPEF_FILE,
# SPEF_PROGRAM, SDC_FILE, MODE, CORNER, WORK_DIR, SETUP_BAR_PS, HOLD_BAR_PS, SETUP_DRIFT_PS,
# HOLD_DRIFT_PS and PORT_DRIFT_PS from the environment. EXTRA_SDC is read last when set, and
# SLACK_TABLE names a TSV of every endpoint.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Inputs
foreach name {LIB_FILES NETLIST SPEF_FILE SPEF_PROGRAM SDC_FILE MODE CORNER WORK_DIR
              SETUP_BAR_PS HOLD_BAR_PS SETUP_DRIFT_PS HOLD_DRIFT_PS PORT_DRIFT_PS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach name {SETUP_BAR_PS HOLD_BAR_PS SETUP_DRIFT_PS HOLD_DRIFT_PS PORT_DRIFT_PS} {
  if {![string is double -strict $::env($name)]} {
    fail "$name is no number: $::env($name)"
  }
}
set label "$::env(MODE) $::env(CORNER)"
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
foreach path [concat $::env(LIB_FILES) [list $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE)] $extra_sdc] {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$label: cannot read $path"
  }
}
file mkdir $::env(WORK_DIR)

# Parasitics of the extractor that the drift was measured on
# The router's own extraction stood -4.7 to +13.9 ps off sign-off at the endpoints within 20 ps
# of the worst setup at SS, which no drift covers.
set handle [open $::env(SPEF_FILE)]
set header [read $handle 2000]
close $handle
if {![regexp {\*PROGRAM "([^"]*)"} $header -> program]} {
  fail "$label: cannot parse the header of $::env(SPEF_FILE)"
}
if {$program ne $::env(SPEF_PROGRAM)} {
  fail "$label: $::env(SPEF_FILE) was written by $program, not by $::env(SPEF_PROGRAM)"
}

# Conditions of the SDC
# Sign-off needs 5% derates on cells and nets and 10% on the SRAMs, which have a typical view only.
set handle [open $::env(SDC_FILE)]
set sdc_lines [split [read $handle] "\n"]
close $handle
set derate [dict create]
set uncertainty [dict create]
foreach line $sdc_lines {
  if {[regexp {^\s*set_timing_derate\M} $line]} {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side factor]} {
      dict set derate design $side $factor
    } elseif {[regexp {^\s*set_timing_derate\s+-cell_delay\s+-(early|late)\s+([0-9.]+)\s+\[get_lib_cells\s+\{([^\}]*)\}\]\s*$} \
                 $line -> side factor cells] && [string match *fakeram* $cells]} {
      dict set derate sram $side $factor
    } else {
      fail "$label: cannot parse [string trim $line]"
    }
  }
  if {[regexp {^\s*set_clock_uncertainty\M} $line]} {
    if {![regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[all_clocks\]\s*$} $line -> side value]} {
      fail "$label: cannot parse [string trim $line]"
    }
    dict set uncertainty $side $value
  }
}
foreach {group side spread} {design early 0.05 design late 0.05 sram early 0.10 sram late 0.10} {
  if {![dict exists $derate $group $side]} {
    fail "$label: no $group derate -$side in $::env(SDC_FILE)"
  }
  if {abs([dict get $derate $group $side] - 1.0) < $spread - 1e-9} {
    fail "$label: $group derate -$side [dict get $derate $group $side] is under $spread"
  }
}
foreach side {setup hold} {
  if {![dict exists $uncertainty $side]} {
    fail "$label: no $side uncertainty in $::env(SDC_FILE)"
  }
}
puts [format "Conditions: derate %s / %s, SRAMs %s / %s, uncertainty %s ps setup, %s ps hold" \
  [dict get $derate design early] [dict get $derate design late] [dict get $derate sram early] \
  [dict get $derate sram late] [dict get $uncertainty setup] [dict get $uncertainty hold]]

# Liberty as sign-off reads it
# Sign-off drops the when condition of the clock gates' GCLK arcs, so that a gate that case
# analysis holds open (shift mode) still passes the clock. The run-time copies do the same.
proc liberty_file {path folder} {
  set handle [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  set pattern {(?n)^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regexp $pattern $text]} {
    return $path
  }
  regsub -all $pattern $text {\1} text
  set copy [file join $folder [file tail $path]]
  if {[string match *.gz $path]} {
    set copy [file rootname $copy]
  }
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# Design
set liberty_folder [file join $::env(WORK_DIR) liberty_$::env(CORNER)]
file mkdir $liberty_folder
if {[catch {
  foreach lib $::env(LIB_FILES) {
    read_liberty [liberty_file $lib $liberty_folder]
  }
  read_verilog $::env(NETLIST)
  link_design lens_warper
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  if {$extra_sdc ne ""} {
    read_sdc $extra_sdc
  }
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Read again, as sign-off does: once the SDC has asked for an arrival, the timer keeps each
  # net's reduced model, which a later set_load would not reach.
  read_spef $::env(SPEF_FILE)
} error]} {
  fail "$label: design not loaded: [lindex [split $error \n] 0]"
}
set_cmd_units -time ps -capacitance fF

# Constrained and clocked
# rst_core_n has a set_max_delay and no input delay by design, so the missing input delays are
# not checked.
with_output_to_variable unchecked {
  check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks -no_output_delay
}
set unchecked [string trim $unchecked]
if {$unchecked ne ""} {
  foreach line [lrange [split $unchecked \n] 0 9] {
    puts "  $line"
  }
  fail "$label: check_setup is not clean"
}

# Every endpoint
set table ""
if {[info exists ::env(SLACK_TABLE)] && $::env(SLACK_TABLE) ne ""} {
  set table [open $::env(SLACK_TABLE) w]
  puts $table "check\tendpoint\tslack_ps\tstartpoint\tport_path"
}
set figures [dict create]
foreach {side check} {max setup min hold} {
  set drift $::env([string toupper $check]_DRIFT_PS)
  set endpoints [dict create]
  set worst ""
  set estimate ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set endpoint [get_full_name $end]
    set port [expr {[get_property $start is_port] || [get_property $end is_port]}]
    if {$table ne ""} {
      puts $table [format "%s\t%s\t%.3f\t%s\t%d" $check $endpoint $slack [get_full_name $start] $port]
    }
    dict set endpoints $endpoint 1
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $endpoint]
    }
    set guess [expr {$slack + ($port ? $::env(PORT_DRIFT_PS) : $drift)}]
    if {$estimate eq "" || $guess < [lindex $estimate 0]} {
      set estimate [list $guess $endpoint $slack]
    }
  }
  if {[dict size $endpoints] == 0} {
    fail "$label: no $check endpoint is timed"
  }
  dict set figures $check [list {*}$worst {*}$estimate [dict size $endpoints]]
}
if {$table ne ""} {
  close $table
}

# Bars
# The drift is what sign-off read above this gate on release 1.2, negative where the gate read
# more, so each endpoint's slack plus its drift stands for the sign-off figure. Port paths have
# their own, because sta counts the SRAM clock pins in the mean clock arrival and sign-off does
# not, so the ports' budgets start at another register.
set failed 0
foreach check {setup hold} {
  lassign [dict get $figures $check] worst endpoint estimate estimate_end estimate_slack count
  set bar $::env([string toupper $check]_BAR_PS)
  set key gate_$::env(MODE)_$::env(CORNER)_$check
  puts [format "FIGURE %s_ps %+.2f (%s)" $key $worst $endpoint]
  puts [format "FIGURE %s_estimate_ps %+.2f (%s, bar %+.2f)" $key $estimate $estimate_end $bar]
  puts [format "FIGURE %s_endpoints %d" $key $count]
  if {$estimate < $bar} {
    puts [format "FAIL %s %s %+.2f ps with drift %+.2f ps, under the bar of %+.2f ps, at %s" \
      $label $check $estimate_slack [expr {$estimate - $estimate_slack}] $bar $estimate_end]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "PASS $label"
