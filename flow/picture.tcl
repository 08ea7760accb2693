# Picture of a placed level from its DEF

foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $env(PICTURE_DEF)
save_image -resolution $env(PICTURE_RESOLUTION) $env(PICTURE_PNG)
