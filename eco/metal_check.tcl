# ============================================================================
# metal_check.tcl
# Router's rule check of a whole layout
# ============================================================================

# Run in the router with LEF_FILES, CHECK_DEF and DRC_REPORT from the environment.

foreach name {LEF_FILES CHECK_DEF DRC_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
detailed_route -check_only -output_drc $::env(DRC_REPORT) -verbose 1
