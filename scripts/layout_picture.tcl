# Layout picture from a DEF (QT_QPA_PLATFORM=offscreen for a headless run)

source [file join [file dirname [info script]] .. flow config.tcl]
set def_file [setting_from_env PICTURE_DEF $build_dir/place/$design_top.def]
set image_file [file normalize [setting_from_env PICTURE_FILE $build_dir/place/$design_top.png]]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def_file

# Power straps and the end caps would hide the cells, so they are left out,
# unless PICTURE_MESH asks for the M8 and M9 mesh over the cells.
set options [list {Instances/Physical/* false}]
if {[setting_from_env PICTURE_MESH 0]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
    lappend options [list Layers/$layer false]
  }
} else {
  lappend options {Nets/Power false} {Nets/Ground false}
}
set display_flags {}
foreach option $options {
  lappend display_flags -display_option $option
}
save_image -width [setting_from_env PICTURE_WIDTH 1600] {*}$display_flags $image_file
puts "picture: $image_file"
