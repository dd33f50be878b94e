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

# Power straps and the end caps would hide the cells.
save_image -width [setting_from_env PICTURE_WIDTH 1600] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false} \
  $image_file
puts "picture: $image_file"
