# Layout picture

source flow/settings.tcl

# read the layout
set picture_def [setting_from_env PICTURE_DEF $stage_dir/5_detail_place.def]
set picture_file [setting_from_env PICTURE_FILE $stage_dir/placed.png]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $picture_def

# draw cells, macros and pins without the supply straps
# The resolution is in microns a pixel.
set picture_resolution [setting_from_env PICTURE_RESOLUTION 0.1]
save_image -resolution $picture_resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $picture_file
if {![file exists $picture_file]} {
  puts "FAIL: no picture written to $picture_file"
  exit 1
}
puts "-- wrote $picture_file"
