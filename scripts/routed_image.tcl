# Routed layout picture

# Read the final database and draw the wiring above M3 over the memories
# The dense M1 to M3 wiring is left out, since at this scale it only fills the picture.
read_db $::env(QDE_BUILD)/10_final.odb
set image $::env(QDE_IMAGE)
gui::show {
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer {M1 V1 M2 V2 M3 V3 M8 V8 M9 V9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -width 400 $image
} false
