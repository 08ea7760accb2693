# Picture of the placed top from its DEF, with the supply grid hidden so that
# the cells of the spine show

foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $env(PICTURE_DEF)
save_image -resolution $env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $env(PICTURE_PNG)
