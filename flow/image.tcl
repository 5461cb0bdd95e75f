# Picture of a stage's DEF for the run records

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)

# supply straps and the lower metals hide the cells
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M6 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
