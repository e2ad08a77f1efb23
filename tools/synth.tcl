# ============================================================================
# synth.tcl
# Synthesis script
# ============================================================================

# gatesyn script: gatesyn tools/synth.tcl OUT_DIR THREADS SDC RTL_FILES..
lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LVT first, SLVT as the fast twin, macros last
proc corner_libs {vt} {
  global lib_dir
  set tag [string map {VT {}} $vt]
  list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}[corner_libs LVT]
read_liberty {*}[corner_libs SLVT]
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# Only flops with a scan twin, and no latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Registers as written, for eqcheck and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart by name only
set_keep_hierarchy -all -across

set_thread_count $threads
# Memory set of the build, such as LW_CACHE_M128 for the derivative's two-macro cache banks
set define_options {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend define_options -define $define
  }
}
read_rtl -top lens_warper {*}$define_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that the wrappers instantiate, also those that look always open
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# Synchronizer instances, whose flops the scan swap leaves alone
set sync_file [open $out_dir/synchronizers.txt w]
foreach module {sync_2ff* reset_sync*} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $module"] {
    puts $sync_file [string map {/ .} [get_full_name $cell]]
  }
}
close $sync_file

synthesize -stages $out_dir/stages

# Cells per unit: top-level instances, and the units inside the filter path
set unit_cells [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set path [split [get_full_name $cell] /]
  set unit [lindex $path 0]
  if {$unit eq "u_filter_path" && [llength $path] > 2} {
    set unit [join [lrange $path 0 1] /]
  }
  if {[llength $path] == 1} {
    set unit (top)
  }
  dict incr unit_cells $unit
}
set unit_file [open $out_dir/unit_cells.txt w]
foreach unit [lsort [dict keys $unit_cells]] {
  puts $unit_file [format "%-40s %7d" $unit [dict get $unit_cells $unit]]
}
close $unit_file

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_cell_usage -flat > $out_dir/cell_usage_flat.txt
report_estimate > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
write_netlist -flat -paths $out_dir/lens_warper.v
