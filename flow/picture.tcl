# Picture of the placed layout

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# show cells, macros, pins and blockages, without the upper grid
gui::set_display_controls "Layers/met4" visible false
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Layers/via3" visible false
gui::set_display_controls "Layers/via4" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
