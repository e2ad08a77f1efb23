# ============================================================================
# signoff_parasitics.tcl
# Sign-off's parasitics for the repairs of the routed layout
# ============================================================================

# read_signoff_parasitics STEM writes the routed design as STEM.def, extracts it in OpenROAD
# by flow/extract_spef.tcl into STEM.spef and reads that into every corner. Release 1.3's
# hold optimism came from the router's own extraction (plan section 9.4).
set ::signoff_parasitics_dir [file dirname [file normalize [info script]]]

proc read_signoff_parasitics {stem} {
  set platform $::env(PLATFORM_DIR)
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x256.lef]
  write_def $stem.def
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $stem.def
  set ::env(EXTRACT_SPEF) $stem.spef
  if {[catch {exec openroad -no_splash -exit -threads $::env(NUM_CORES) \
                [file join $::signoff_parasitics_dir extract_spef.tcl] > $stem.log 2>@1} message]} {
    error "signoff_parasitics.tcl: extraction of $stem.def failed, see $stem.log"
  }
  if {![file exists $stem.spef]} {
    error "signoff_parasitics.tcl: extraction wrote no $stem.spef"
  }
  read_spef $stem.spef
}
