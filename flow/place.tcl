# ----------------------------------------------------------------------------
# place.tcl   Placement, scan stitching and timing of geneve_decap
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

set_thread_count $thread_count

read_physical_libraries
read_libraries SS
read_db $build_dir/2_pdn.odb

# ============================================================================
# Constraints
# ============================================================================

read_sdc $sdc_file
set_clock_uncertainty -setup $clock_uncertainty [all_clocks]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ============================================================================
# Global placement and scan chains
# ============================================================================

global_placement -timing_driven -density $place_density

# Chains follow the placed flops, so they are stitched only now
stitch_scan_chains
global_connect
global_placement -incremental -density $place_density

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement

# Every input port gets its own buffer, so that no port pin drives flops or
# logic directly and the port's load is one known cell
buffer_ports -inputs
repair_design

# Setup is repaired here already, so that the tree and the router start from a
# placement that meets the clock on estimated wires
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ============================================================================
# Timing at placement
# ============================================================================

estimate_parasitics -placement

group_path -name input_to_register  -from [all_inputs]  -to [all_registers]
group_path -name register_to_output -from [all_registers] -to [all_outputs]
group_path -name macro_read         -from [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
group_path -name macro_write        -to   [get_cells -hierarchical -filter "ref_name =~ fakeram*"]

set timing_report $report_dir/place_timing.rpt
report_worst_slack -max > $timing_report
report_tns -max         >> $timing_report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area      >> $timing_report

write_stage 3_place

# ============================================================================
# Congestion estimate
# ============================================================================

tee -file $report_dir/place_global_route.rpt [list global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt]
