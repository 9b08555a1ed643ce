# Layout picture

source flow/scripts/common.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $build/$stage.odb

# Show cells, blocks and pins, without the supply straps that hide them. The viewer leaves
# out cells of a few pixels, so the wide top is drawn larger.
set width [expr {$design eq "bisque_tf" ? 5000 : 1600}]
proc save_layout {path width} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width $width $path
}

# Render in an offscreen window, which needs the view to exist before the image is taken
gui::show "save_layout [file normalize $build/layout_$stage.png] $width" false
