# ============================================================================
# picture.tcl
# Layout picture of the routed block
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(DEF_FILE)

# Whole die with macros and the top supply mesh. Signal wires,
# rails and the lower straps would hide the cells, so only M8 and M9 are drawn.
gui::show [format {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6 V7} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -width %d %s
} $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)] false
