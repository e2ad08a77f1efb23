# ============================================================================
# metal_layout.tcl
# Database of the metal-patched DEF
# ============================================================================

# Run in the router with LEF_FILES, FINAL_DEF, USED_SPARES and DESIGN_DB from the environment.

foreach name {LEF_FILES FINAL_DEF USED_SPARES DESIGN_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]

# Spares keep dont_touch but the used ones, which lost their tie
set handle [open $::env(USED_SPARES)]
set used [split [string trim [read $handle]] "\n"]
close $handle
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[lsearch -exact $used $name] >= 0} {
    $inst setDoNotTouch 0
  } else {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {[llength $used] == 0 || $kept == 0} {
  puts "FAIL no used or no unused spares"
  exit 1
}
puts "Spares: [llength $used] used, $kept kept with dont_touch, tie cells included"
write_db $::env(DESIGN_DB)
