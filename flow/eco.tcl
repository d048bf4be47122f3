# ----------------------------------------------------------------------------
# eco.tcl   Timing and limit repair on the routed geneve_decap
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

read_physical_libraries
read_corner_libraries
read_db $build_dir/5_route.odb

set ::clock_tree_built 1
read_mode_constraints
define_timing_scenes

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# ============================================================================
# Before
# ============================================================================

extract_parasitics -for_timing -ext_model_file $extraction_rules
read_mode_constraints
report_stage_timing eco_before

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Extraction reads some nets slower than the global routes did, so slew
# limits and hold are mended on the routed wires, and each round is routed
# again and kept only if it gains (run r13)
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]

repair_routed_timing \
  -hold_margin  $eco_hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args   [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

check_antennas -report_file $report_dir/eco_antennas.rpt
write_stage 5_3_eco

# ============================================================================
# After
# ============================================================================

extract_parasitics -for_timing -ext_model_file $extraction_rules
read_mode_constraints
report_stage_timing eco
