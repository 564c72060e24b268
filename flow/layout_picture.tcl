# usage: DEF=FILE IMAGE=FILE openroad flow/layout_picture.tcl, from the project root
# Draws the memories, pins and signal wires; the mesh and the fill would cover them.
set kit build/kit/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
  read_lef $kit/lef/$memory.lef
}
read_def $::env(DEF)

# The picture can only be drawn from within the viewer's own loop.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.6 $::env(IMAGE)
} false
exit
