source [file dirname [info script]]/kit.tcl

foreach {name default} {PICTURE_STAGE place PICTURE_WIDTH 800 PICTURE_AREA {} PICTURE_CELLS 0} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $default
  }
}
set dir [file normalize $::env(BUILD_DIR)/$::env(PICTURE_STAGE)]
set image $dir/$design.png

read_kit_lef
read_def $dir/$design.def

# supply nets hide the cells, so they are left out of the picture
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# a picture of the placement leaves out the signal wires, the fill cells and the instance names
if { $::env(PICTURE_CELLS) } {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {{Misc/Instances/Names} false}
  set image $dir/${design}_cells.png
}

# a window of the die, in um, for a close-up
if { $::env(PICTURE_AREA) ne {} } {
  lappend options -area $::env(PICTURE_AREA) -display_option {{Instances/Physical/Fill cell} false}
  set image $dir/${design}_window.png
}

save_image -width $::env(PICTURE_WIDTH) {*}$options $image
