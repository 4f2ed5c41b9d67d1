set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$::env(PICTURE_SRAM).lef
read_def $::env(PICTURE_DEF)

# the upper straps would hide the cells, and fill and taps the logic
save_image -width 900 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} \
  -display_option {Layers/V7 false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(PICTURE_PNG)
