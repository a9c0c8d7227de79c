# ----------------------------------------------------------------------------
# image.tcl
# Layout picture of a stage's DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply nets cover the whole core and are left out of the picture. The
# detailed view draws cells that are smaller than a pixel.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 600}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(IMAGE_PNG)
