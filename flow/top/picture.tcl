set top_dir $::env(TOP_DIR)
set lane_views $::env(LANE_VIEWS)
set image $::env(IMAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lane_views/trc_lane.lef
read_def $top_dir/6_final.def

# The M7 to M9 straps would cover the whole die, so they are left out.
save_image -width 1000 \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V6 false} -display_option {Layers/V7 false} -display_option {Layers/V8 false} $image
