# Writes a picture of a placed or routed DEF: IMAGE_DEF, IMAGE_LEFS (technology first), IMAGE_PNG, IMAGE_WIDTH.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The picture is drawn inside the viewer's event loop, which save_image needs.
set draw {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}
gui::show $draw false
