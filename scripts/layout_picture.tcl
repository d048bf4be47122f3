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

# Density and estimated congestion over the cells alone, each with its legend
lappend hidden -display_option {Nets/Power false} -display_option {Nets/Ground false}
foreach {map name file} {
  "Placement Density"            Placement  density
  "Estimated Congestion (RUDY)"  RUDY       congestion
} {
  gui::set_heatmap $name ShowLegend 1
  gui::set_heatmap $name rebuild
  save_image -width 1400 {*}$hidden -display_option [list "Heat Maps/$map" true] \
    $image_dir/${stage}_$file.png
  gui::dump_heatmap $name $image_dir/${stage}_$file.csv
}

# Share of tiles by estimated routing demand, from the congestion map
set bins {50 80 100}
set counts [dict create 50 0 80 0 100 0]
set total 0
set peak 0.0
set file [open $image_dir/${stage}_congestion.csv]
gets $file
while {[gets $file line] >= 0} {
  set value [lindex [split $line ,] end]
  if {![string is double -strict $value]} {
    continue
  }
  incr total
  set peak [expr {max($peak, $value)}]
  foreach bin $bins {
    if {$value > $bin} {
      dict incr counts $bin
    }
  }
}
close $file
puts [format "congestion: %d tiles, peak %.1f%%" $total $peak]
foreach bin $bins {
  puts [format "congestion: %5.1f%% of tiles above %d%%" \
    [expr {100.0 * [dict get $counts $bin] / max($total, 1)}] $bin]
}
