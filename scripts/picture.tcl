set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(DEF_FILE)

# Whole die with macros, cells and the upper supply mesh. Signal wires and the dense lower
# straps would hide the cells, so M1 shows the cells and M7 to M9 the mesh.
gui::show [format {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M2 M3 M4 M5 M6 V0 V1 V2 V3 V4 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -width %d %s
} $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)] false
