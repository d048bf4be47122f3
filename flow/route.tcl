# ----------------------------------------------------------------------------
# route.tcl   Global and detailed routing of geneve_decap
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

read_physical_libraries
read_corner_libraries
read_db $build_dir/4_cts.odb

set ::clock_tree_built 1
read_mode_constraints
define_timing_scenes

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]

set block [ord::get_db_block]

# ============================================================================
# Layers and rules
# ============================================================================

# Trunk nets are those of the tree that reach no register or macro, which is
# what the clock layer range of the router applies to. The SRAM taps' own
# nets feed one macro each and stay off the rule: doubly spaced, the long
# ones from a tap to its repeater overflowed the centre (run r15).
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set trunk_layer_span [string map {- :} $clock_trunk_layers]
create_ndr -name $clock_trunk_rule -spacing [list $trunk_layer_span $clock_trunk_spacing]

set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match sram_clock_* [$net getName]]} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    incr trunk_count
  }
}
puts "clock trunk nets under $clock_trunk_rule: $trunk_count"

# ============================================================================
# Global route
# ============================================================================

# Overflow stops the run here, before detailed routing
global_route -verbose -congestion_report_file $report_dir/route_congestion.rpt

# The port budgets' reference register is chosen again on the routes
estimate_parasitics -global_routing
read_mode_constraints
report_stage_timing global_route

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
repair_limits -slew_margin $route_slew_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $route_hold_margin
puts "hold buffers added on global routes: [rsz::hold_buffer_count]"
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage_timing global_route_repaired

# ASAP7 has no antenna rules, so this counts nothing unless the LEF changes
set antenna_count [check_antennas -report_file $report_dir/route_antennas_global.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
}

write_stage 5_1_grt

# ============================================================================
# Detailed route
# ============================================================================

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]

detailed_route \
  -output_drc           $report_dir/route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -droute_end_iter      $route_end_iteration \
  -verbose              1

check_antennas -report_file $report_dir/route_antennas.rpt

# Database and DEF before any extraction, which drops the router's patches
write_stage 5_route

# ============================================================================
# Timing on extracted wires
# ============================================================================

extract_parasitics -for_timing -ext_model_file $extraction_rules
read_mode_constraints
report_stage_timing route
