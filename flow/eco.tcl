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
unset_dont_use [get_lib_cells $hold_delay_cells]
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
# again and kept only if it gains (run r13). The repair is the router's own
# command, so it stands in the hook that the tools folder names.
set routed_repair_hook [setting_from_env ROUTED_REPAIR_HOOK ""]
if {$routed_repair_hook eq "" || ![file exists $project_dir/$routed_repair_hook]} {
  error "eco: no hook for the repair on routed wires (ROUTED_REPAIR_HOOK)"
}
source $project_dir/$routed_repair_hook

check_antennas -report_file $report_dir/eco_antennas.rpt
write_stage 5_3_eco

# ============================================================================
# After
# ============================================================================

extract_parasitics -for_timing -ext_model_file $extraction_rules
read_mode_constraints
report_stage_timing eco
