# ============================================================================
# extract_spef.tcl
# Parasitics of a routed DEF as sign-off extracts them, in OpenROAD
# ============================================================================

# Run in openroad with EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_SPEF and RCX_RULES from the
# environment. The kit's technology LEF has no cut resistances, so those of sign-off are set
# here (ohm a cut), as in eco/checks.mk. The repairs of the routed layout read this SPEF, so
# that they time the parasitics that sign-off times (plan sections 9.4 and 15.5).
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
