# ----------------------------------------------------------------------------
# layout_picture.tcl   Pictures of the placed layout
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set stage     [setting_from_env LAYOUT_STAGE 3_place]
set image_dir [setting_from_env IMAGE_DIR $build_dir/images]
file mkdir $image_dir

read_physical_libraries
read_def $build_dir/$stage.def

# Layout with the grid above M7 hidden, so cells and macros show
set hidden {}
foreach control {Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1400 {*}$hidden $image_dir/${stage}_layout.png

# Density and estimated congestion over the cells alone
lappend hidden -display_option {Nets/Power false} -display_option {Nets/Ground false}
foreach {map file} {
  "Placement Density"            density
  "Estimated Congestion (RUDY)"  congestion
} {
  save_image -width 1400 {*}$hidden -display_option [list "Heat Maps/$map" true] \
    $image_dir/${stage}_$file.png
}
