# ----------------------------------------------------------------------------
# finish.tcl   Fill, final views and GDS of geneve_decap
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

read_physical_libraries
read_corner_libraries
read_db $build_dir/5_3_eco.odb

set ::clock_tree_built 1
read_mode_constraints
define_timing_scenes

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $report_dir/final_drc.rpt

# ============================================================================
# Final views
# ============================================================================

# Database and DEF before extraction, which drops the router's patches
write_stage 6_final
file copy -force $build_dir/6_final.def $build_dir/$final_name.def

# ============================================================================
# GDS
# ============================================================================

set merge_command [list $python_command $flow_dir/gds_merge.py \
  --tech $klayout_tech --def $build_dir/6_final.def --top $design_name \
  --allow-empty $gds_allow_empty --out $build_dir/6_final.gds]
foreach file [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  lappend merge_command --lef $file
}
foreach file $cell_gds_files {
  lappend merge_command --gds $file
}
puts [exec {*}$merge_command 2>@1]
file copy -force $build_dir/6_final.gds $build_dir/$final_name.gds

# ============================================================================
# Timing on extracted wires
# ============================================================================

# The port budgets' reference register is chosen on the extracted wires, as
# the sign-off chooses it, and the written constraints name it
extract_parasitics -for_timing -ext_model_file $extraction_rules
read_mode_constraints
report_stage_timing final
write_spef $build_dir/6_final.spef
foreach {mode file} $timing_modes {
  write_sdc -mode $mode $build_dir/6_final_$mode.sdc
}
