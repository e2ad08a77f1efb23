# ============================================================================
# endpoint_hold.tcl
# Hold slack of every near endpoint at FF
# ============================================================================

# Run in the router with DESIGN_DB, SDC_FILE, RCX_RULES, SLACK_LIMIT (ps) and
# HOLD_TABLE (CSV out) from the environment. Timing is the router's own, on its
# own extraction, as the repair steps see it.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(HOLD_TABLE)].spef
write_spef $spef
read_spef $spef

# Paths from registers alone: the ports' virtual clocks follow the tree only under the router's
# own settings, which a plain read of the constraints leaves out
set table [open $::env(HOLD_TABLE) w]
puts $table "endpoint,slack_ps"
set count 0
set worst 1e30
foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max $::env(SLACK_LIMIT)] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  set slack [get_property $path slack]
  puts $table [format "%s,%.2f" [get_full_name [get_property $path endpoint]] $slack]
  set worst [expr {min($worst, $slack)}]
  incr count
}
close $table
if {$count == 0} {
  puts "FAIL no hold endpoint under $::env(SLACK_LIMIT) ps"
  exit 1
}
puts [format "FIGURE hold_endpoints %d" $count]
puts [format "FIGURE hold_register_wns_ps %.2f" $worst]
