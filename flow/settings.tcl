# ----------------------------------------------------------------------------
# settings.tcl   Layout settings of geneve_decap by flow stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and folders
# ============================================================================

set design_name   geneve_decap
set flow_dir      [file normalize [file dirname [info script]]]
set project_dir   [file dirname $flow_dir]

# The environment can point a run at another netlist, SDC or folder
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir     [setting_from_env LAYOUT_DIR   $project_dir/build/layout]
set netlist_file  [setting_from_env NETLIST      $project_dir/build/synth/$design_name.v]
set sdc_file      [setting_from_env SDC_FILE     $project_dir/constraints/func.sdc]
set thread_count  [setting_from_env LAYOUT_THREADS 8]
set report_dir    $build_dir/reports

file mkdir $build_dir $report_dir

# ============================================================================
# Platform
# ============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef

# Vt flavours by cell suffix, the first one for flops, taps and clock buffers
set vt_suffixes   {R L SL}
set vt_names      {RVT LVT SLVT}

set cell_lefs {}
foreach suffix $vt_suffixes {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Liberty by corner: SS for setup, FF for hold
proc liberty_files {corner} {
  set files {}
  foreach vt $::vt_names {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return [concat $files $::macro_libs]
}

proc read_libraries {corner} {
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach file [concat $::cell_lefs $::macro_lefs] {
    read_lef $file
  }
}

# Layout of each stage, as DEF for the open tools and ODB for the next stage
proc write_stage {name} {
  write_def     $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
  write_db      $::build_dir/$name.odb
}

# ============================================================================
# Floorplan
# ============================================================================

set site_name          asap7sc7p5t
set site_width         0.054
set row_height         0.270
set core_utilization   0.53
set aspect_ratio       1.5

# Outline fixed at RTL freeze, from the frozen RTL's synthesized netlist at the
# utilization and aspect above; the floorplan reports the computed one beside it
set frozen_core_width  172.800
set frozen_core_height 259.470
set core_margin        2.16

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# ============================================================================
# Macros
# ============================================================================

# Groups by master and instance name; each list is sorted by name into
# lane or bank order
set macro_groups {
  vni_bank      fakeram_256x64   *vni*    2
  hash_table    fakeram_256x64   *hash*   2
  action_table  fakeram7_256x32  *action* 2
  skid_ram      fakeram7_64x256  *skid*   4
  desc_ram      fakeram7_64x256  *desc*   2
}

set macro_halo         5.0
set macro_gap          5.0
set table_channel      40.0
set table_channel_min  24.0
set skid_desc_gap      5.0
# The skid column walls off the west half from the realigner, and every net
# between them crosses it over the macros on M6 or through the gaps on M2 to
# M6. Most of them cross level with the bottom of the table block, where the
# beat bus, the option windows and the walker meet, and the edges over lay in
# the middle gap and over the SRAM above it (run r23). The middle gap is
# therefore 15 um, and the gap between the halves of bank 0, which few nets
# cross, gives up 5 um, so that bank 1 stays where it was. Gaps from the
# south:
set skid_gaps          {5.0 15.0 10.0}

# Skid macros from the south, as indices into the name order (half 0 bank 0,
# half 0 bank 1, half 1 bank 0, half 1 bank 1). Each bank's two halves stand
# next to each other, because every bit of the bank is written to both and
# read from either into one gate.
set skid_column_order  {0 2 1 3}

# Orientation of each skid slot from the south. The kit's SRAM has its read
# pins at the bottom of its pin edge. R180 keeps the pins east and puts them
# at the top, so that the read pins of a bank's two halves face each other
# across the gap between them, and the middle gap is left to crossing nets.
set skid_column_orient {R180 MY R180 MY}

set desc_strip         19.0
set realign_band_min   30.0

# Table columns from north to south; lane 0 in the west column
set table_column_order {vni_bank hash_table action_table}

# Edge that each group's pins face, by lane or bank; the table columns face
# the channel between them
set macro_facing {
  vni_bank      {east west}
  hash_table    {east west}
  action_table  {east west}
  skid_ram      east
  desc_ram      east
}

# ============================================================================
# Pins
# ============================================================================

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set pin_corner_keepout    10.0
set clock_pin_layer       M5

set pins_west   {s_axis_*}
set pins_east   {m_axis_*}
set pins_north_east {m_desc_*}
set pins_south  {s_axil_* scan_* cfg_clk core_rst_n cfg_rst_n}

# ============================================================================
# Power grid
# ============================================================================

set power_net       VDD
set ground_net      VSS
set supply_voltage  0.70

# Rails on M1 and M2, straps on M5 to M7
set rail_width     0.018
set m5_width       0.12
set m5_spacing     0.072
set m5_pitch       5.4
set m5_offset      0.300
set m6_width       0.288
set m6_spacing     0.096
set m6_pitch       5.4
set m6_offset      0.513
set m7_width       0.544
set m7_pitch       10.8
set m7_offset      1.0

# M8 and M9 carry power only. Long straps there need 1.0 um spacing and may
# be at most 2.0 um wide, so each rail gets 2.0 of every 6.0 um (33%).
set top_strap_width    2.0
set top_strap_spacing  1.0
set top_strap_pitch    6.0
set top_strap_offset   1.0

# Via cut pitches that the kit's deck accepts above M6
set cut_pitch_m6_m7    0.078
set cut_pitch_m7_m8    0.078
set cut_pitch_m8_m9    0.114

# The technology LEF gives M8 and M9 no resistance
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

# Bumps over the block
set bump_pitch         50.0
set bump_pad_size      16.0
set bump_points_along  {-6.0 0.0 6.0}

# ============================================================================
# Scan
# ============================================================================

set scan_chain_count   16
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set lockup_master      DLLx1_ASAP7_75t_R
set sync_first_stage   {u_*reset*[./]*stage1*}

# Plain flop masters and their scan twins; the Vt suffix is kept
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# ============================================================================
# Placement
# ============================================================================

set place_density       0.62
set route_demand_target 0.9
set output_port_buffer  BUFx2_ASAP7_75t_R

# Strip beside the skid column's pin edge, beyond its halo, kept free of
# cells during placement (runs r08 and r19)
set skid_strip_width    6.0

# Empty sites on each side of the gates that select between the skid halves
# (run r23)
set select_padding      2
set clock_uncertainty   25
set ocv_derate          0.05
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
# The kit's delay cells are barred with the other weak cells above, and are
# freed again for the hold repair of the tree, route and ECO stages. One of
# them replaces a chain of buffers, which took 19% fewer hold cells at the
# tree stage (run r33).
set hold_delay_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set signal_layers       M2-M7
set clock_layers        M4-M7
set layer_adjustment    0.25

# ============================================================================
# Timing modes and corners
# ============================================================================

# Setup is repaired at SS, hold at SS and FF, in both modes
set timing_modes {
  func   constraints/func.sdc
  shift  constraints/shift.sdc
}
set timing_corners {
  slow   SS
  fast   FF
}

# The SRAM views are typical only, so they are read once and serve both corners
proc read_corner_libraries {} {
  set files {}
  foreach {corner lib_corner} $::timing_corners {
    foreach file [liberty_files $lib_corner] {
      if {$file ni $files} {
        lappend files $file
      }
    }
  }
  foreach file $files {
    read_liberty $file
  }
}

# Modes first, so that each scene finds its mode's constraints
proc read_mode_constraints {} {
  foreach {mode file} $::timing_modes {
    read_sdc -mode $mode $::project_dir/$file
  }
}

proc define_timing_scenes {} {
  foreach {mode file} $::timing_modes {
    foreach {corner lib_corner} $::timing_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [liberty_files $lib_corner]
    }
  }
  set_scene func_slow
}

# The repair sees no slew on a net that set_case_analysis holds constant, as
# scan_en's tree is in both modes, while the sign-off limits it all the same
# (run r13). Limits are repaired with that case lifted in every mode, and the
# constraints are read again behind the repair.
proc repair_limits {args} {
  foreach {mode file} $::timing_modes {
    set_mode $mode
    unset_case_analysis [get_ports $::scan_enable_port]
  }
  repair_design {*}$args
  read_mode_constraints
  set_scene func_slow
}

# Worst and total slack of each scene, in ps
proc report_stage_timing {stage} {
  set report [open $::report_dir/${stage}_timing.rpt w]
  puts $report [format "%-12s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene [get_scenes *] {
    set values {}
    foreach side {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts $report [format "%-12s %10.1f %12.1f %10.1f %12.1f" [get_name $scene] {*}$values]
  }
  close $report
  puts [exec cat $::report_dir/${stage}_timing.rpt]
  report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} \
    -format full_clock_expanded >> $::report_dir/${stage}_timing.rpt
  report_checks -path_delay min -scenes func_fast -fields {slew cap fanout} \
    -format full_clock_expanded >> $::report_dir/${stage}_timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    >> $::report_dir/${stage}_timing.rpt
}

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers        {BUFx12_ASAP7_75t_L}
set clock_root_buffer    BUFx24_ASAP7_75t_L
set clock_estimate_layer M5
set clock_max_skew       40
set clock_max_slew       55
set clock_max_sink_slew  70
set clock_sink_cluster   30

# Trunk nets above the leaf level. The width tables of M5 and M6 have no
# double width, so the rule doubles the spacing alone.
set clock_trunk_rule     clock_trunk
set clock_trunk_layers   M5-M6
set clock_trunk_spacing  *2

# SRAM clock pins join the tree after it is built, about 50 ps ahead of the
# register leaves, so that their inputs' 50 ps hold comes from the tree
set sram_clock_pin       clk
set sram_tap_lead        50
set sram_tap_buffer      BUFx12_ASAP7_75t_L
set sram_tap_delay       40.0
set sram_tap_wire_delay  0.85
set sram_tap_tolerance   8.0
set sram_tap_reach       150.0
set sram_tap_tries       8
# A pin that stays late behind a tap tries these taps with a repeater of the
# same size, the repeater at these shares of the way from the tap to the pin
set sram_tap_far_buffers {BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sram_tap_far_shares  {0.4 0.7}
# Each SRAM's own clock gate follows its tap and drives the wire to the
# macro, so it takes the strongest size. A tap buffer stays ahead of it,
# because the gate's clock pin loads the tree net five times as much
# (run r32).
set sram_gate_pattern    ICG*
set sram_gate_input      CLK
set sram_gate_output     GCLK
set sram_gate_cell       ICGx8DC_ASAP7_75t_L
set sram_gate_delay      15.0

# cfg_clk follows core_clk to within 15 ps at its register leaves. The lag
# is what extraction added to cfg_clk against core_clk in run r26: -14.3 ps
# at the tree's estimate, +7.1 ps extracted at SS.
set clock_reference      core_clk
set clock_follower       cfg_clk
set clock_balance_limit  15
set clock_delay_buffer   BUFx4_ASAP7_75t_L
set clock_extract_lag    21.4
set clock_trim_buffers   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_trim_tolerance 3.0

# Hold slack kept in hand by repair. Extraction reads some port paths about
# 10 ps worse than the global routes, so the repair there aims further. The
# repair behind the tree aims as far, so that most hold buffers are placed
# before the first global route rather than routed incrementally after it
# (run r12).
set hold_margin          12
set route_hold_margin    12

# ============================================================================
# Routing
# ============================================================================

# Global route capacity held back per layer. Over the macros only M5 to M7
# are free, and the skid column's pin edge draws its data across on M6, so
# the upper layers keep less in hand than the crowded lower ones.
set route_layer_adjustments {
  M2  0.30
  M3  0.25
  M4  0.25
  M5  0.15
  M6  0.10
  M7  0.10
}

set route_end_iteration  64

# Slew kept in hand by the repair on global routes, where extraction reads
# the slowest nets later
set route_slew_margin    10

# Hold slack kept in hand by the repair on extracted wires, which the
# sign-off reads within a few ps of the flow
set eco_hold_margin      5
set extraction_rules     $platform_dir/rcx_patterns.rules

# ============================================================================
# Finish
# ============================================================================

# Fillers of every Vt, since a gap takes the implant of its neighbours
set fill_cells {}
foreach suffix $vt_suffixes {
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
set final_name       final

# Layouts of the cells for the GDS; the SRAMs ship none
set klayout_tech     $platform_dir/KLayout/asap7.lyt
set cell_gds_files {}
foreach suffix $vt_suffixes {
  lappend cell_gds_files $platform_dir/gds/asap7sc7p5t_28_${suffix}_220121a.gds
}
set gds_allow_empty  {fakeram.*}
set python_command   [setting_from_env PYTHON_EXE python3]
