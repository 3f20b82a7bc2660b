# Layout picture

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the supply wiring
# The viewer leaves out cells smaller than a pixel, so a top's logic needs a picture of its own area.
set area {}
if { [info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne "" } { set area [list -area $::env(PICTURE_AREA)] }
save_image -width $::env(PICTURE_WIDTH) {*}$area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE_PNG)
if { ![file exists $::env(PICTURE_PNG)] } {
  puts "picture: no image written"
  exit 1
}
puts "picture: wrote $::env(PICTURE_PNG)"
