# Layout picture of htp_core, drawn from a DEF: the placed one unless PICTURE_DEF names another

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [setting_from_env PICTURE_DEF $flow_dir/3_place.def]

# Cells, macros and pins; taps and the power grid left out
save_image -width [setting_from_env PICTURE_WIDTH 1600] \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/met1 false} \
  -display_option {Layers/met4 false} \
  -display_option {Layers/met5 false} \
  [setting_from_env PICTURE $flow_dir/reports/htp_core_placed.png]
