# ----------------------------------------------------------------------------
# synthesis.tcl   Flat gatesyn synthesis of geneve_decap
# ----------------------------------------------------------------------------

# gatesyn tools/synthesis.tcl THREADS OUT_DIR SDC SOURCES..
lassign $argv threads out_dir sdc_file
set sources [lrange $argv 3 end]

file mkdir $out_dir/reports

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# Cell views at SS
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}

# Macro views last, because the first file sets the units
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ============================================================================
# Cells
# ============================================================================

# Every flop must have a scan twin for the swap after floorplan. DFFHQx4 has
# none, and the negative-edge and set/reset flops are not used in this design.
# Flops are LVT only, for their clock-to-output time. Latches are barred so
# that none can slip into a full-scan netlist.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4_* DFFLQ* DFFASRHQN*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
  DHLx* DLLx*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Registers
# ============================================================================

# Registers keep their names and are never joined or dropped as constant, so
# the sign-off comparison against the RTL pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

# With UNIT_REPORT set, every module is kept whole for a count of cells by
# unit. That netlist is not the flow's, and goes to its own folder.
set unit_report [info exists ::env(UNIT_REPORT)]
if {$unit_report} {
  set_keep_hierarchy -all
}

read_rtl -top geneve_decap {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# tree's delay cancels at the ports. A zero latency keeps synthesis from
# charging it to every input and output.
set_clock_latency 0 [all_clocks]

# The instantiated clock gates stay as written, including any that is always
# enabled
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================

if {$unit_report} {
  report_cell_usage > $out_dir/reports/units.txt
  exit 0
}

write_netlist $out_dir/geneve_decap.v
write_register_record $out_dir/registers.tsv

report_results                      > $out_dir/reports/results.txt
report_design_area                  > $out_dir/reports/area.txt
report_cell_usage -flat             > $out_dir/reports/cells.txt
report_estimate -path_count 4       > $out_dir/reports/estimate.txt
report_checks -group_path_count 100 > $out_dir/reports/paths.txt
report_check_types -violators       > $out_dir/reports/electrical.txt

# Counts by threshold and kind
set counts [dict create L 0 R 0 SL 0 macro 0 flop 0 gate 0]
set areas  [dict create cell 0.0 macro 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area   [get_property $cell area]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
    dict set areas cell [expr {[dict get $areas cell] + $area}]
  } else {
    dict incr counts macro
    dict set areas macro [expr {[dict get $areas macro] + $area}]
  }
  if {[string match DFF* $master]} {
    dict incr counts flop
  }
  if {[string match ICG* $master]} {
    dict incr counts gate
  }
}
set standard [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

set summary [open $out_dir/reports/summary.txt w]
puts $summary [format "%-18s %10d" "standard cells" $standard]
puts $summary [format "%-18s %10d" "flops" [dict get $counts flop]]
puts $summary [format "%-18s %10d" "clock gates" [dict get $counts gate]]
puts $summary [format "%-18s %10d" "macros" [dict get $counts macro]]
foreach vt {L R SL} {
  set share [expr {100.0 * [dict get $counts $vt] / max($standard, 1)}]
  puts $summary [format "%-18s %10d %6.1f %%" "${vt}VT cells" [dict get $counts $vt] $share]
}
puts $summary [format "%-18s %10.1f um2" "cell area" [dict get $areas cell]]
puts $summary [format "%-18s %10.1f um2" "macro area" [dict get $areas macro]]
puts $summary [format "%-18s %10.1f ps" "slack before repair" [worst_slack -max]]
close $summary
