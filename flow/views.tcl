# ----------------------------------------------------------------------------
# views.tcl   Hand-off views of the routed geneve_decap at one corner
# ----------------------------------------------------------------------------
#
# One session writes one corner's timing view: with several corners loaded,
# a fast view takes the slow corner's clock-to-output and hides hold misses
# at the next level. VIEW_CORNER names the Liberty corner (SS, TT or FF); the
# session at SS also writes the LEF abstract.

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

set view_corner [setting_from_env VIEW_CORNER SS]
set view_dir    $build_dir/views
file mkdir $view_dir

read_physical_libraries
read_libraries $view_corner
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# ============================================================================
# Constraints for the view
# ============================================================================

# The view is written from the functional constraints without their driving
# cell: the driver would be counted into every arc of the model, and the next
# level sets its own drivers. Clock latency is that of the built tree.
set sdc_in  [open $project_dir/constraints/func.sdc r]
set sdc_out [open $view_dir/view_func.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc_out "# driving cell left out of the view: $line"
  } else {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc $view_dir/view_func.sdc

# ============================================================================
# Views
# ============================================================================

set corner_name [string tolower $view_corner]
write_timing_model -library_name ${design_name}_$corner_name \
  $view_dir/${design_name}_$corner_name.lib

if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  file copy -force $build_dir/6_final.v    $view_dir/$design_name.v
  file copy -force $build_dir/6_final.spef $view_dir/$design_name.spef
  file copy -force $build_dir/$final_name.gds $view_dir/$design_name.gds
  foreach {mode file} $timing_modes {
    file copy -force $build_dir/6_final_$mode.sdc $view_dir/${design_name}_$mode.sdc
  }
}
puts "views at $view_corner written to $view_dir"
