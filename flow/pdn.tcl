# ----------------------------------------------------------------------------
# pdn.tcl   Power grid of geneve_decap from M1 to M9
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

read_physical_libraries
read_libraries SS
read_db $build_dir/1_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains {CORE} -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset

# The core width is a whole number of M5 pitches, so the set at the west
# edge has no twin at the east edge, and the last 5 um of every row there was
# fed from one end. Clock buffers of the stream output stage in those rows
# gave both rails' worst drop in run r21. One more set mirrors the west one.
set core_box      [[ord::get_db_block] getCoreArea]
set core_width_um [expr {double([$core_box dx]) / [[ord::get_db_block] getDefUnits]}]
set m5_east_offset [expr {$core_width_um - $m5_offset - $m5_width - $m5_spacing}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_east_offset -number_of_straps 1

add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset $m7_offset

# Interleaved top straps, VDD and VSS alternating at half the pitch
set top_spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_spacing \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_spacing \
  -pitch $top_strap_pitch -offset $top_strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# Macro grids
# ============================================================================

# The macros' supply pins are M4 bars across their width, reached from the
# core grid's M5 straps that pass over them
define_pdn_grid -name macros -voltage_domains {CORE} -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================

# The flow's own drop analysis stops without a resistance on M8 and M9
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# The bumps feed the grid from above, so the block has no supply pins
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning -dont_require_terminals \
    -error_file $report_dir/grid_$net.rpt
}

write_stage 2_pdn
