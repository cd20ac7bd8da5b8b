# Picture of the placed top
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(PLACED_DEF)

# Detailed view draws the standard cells, which are below a pixel at this scale
save_image -resolution 0.75 -display_option {"Misc/Detailed view" true} $::env(IMAGE)
