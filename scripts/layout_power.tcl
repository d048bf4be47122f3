# ----------------------------------------------------------------------------
# layout_power.tcl   Power and static drop estimate at placement
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set stage         [setting_from_env LAYOUT_STAGE 3_place]
set activity_file [setting_from_env ACTIVITY_FILE ""]
set activity_scope [setting_from_env ACTIVITY_SCOPE tb/dut]

set_thread_count $thread_count

read_physical_libraries
read_libraries TT
read_db $build_dir/$stage.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ============================================================================
# Activity
# ============================================================================

# Without the testbench's workload the inputs toggle as random data does
if {$activity_file eq ""} {
  set_power_activity -input -activity 0.5
  set activity_source "inputs at 0.5 toggles a cycle, no workload run"
} elseif {[string match *.saif $activity_file]} {
  read_saif -scope $activity_scope $activity_file
  set activity_source $activity_file
} else {
  read_vcd -scope $activity_scope $activity_file
  set activity_source $activity_file
}

estimate_parasitics -placement

# ============================================================================
# Power
# ============================================================================

# The SRAM views carry no access power, so the specification's figures
# for an access every cycle are added by hand
set macro_power_mw {fakeram7_64x256 2.5 fakeram_256x64 1.5 fakeram7_256x32 1.0}
set macro_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set macro_total [expr {$macro_total + [dict get $macro_power_mw $master]}]
  }
}

set report $report_dir/${stage}_power.rpt
report_power > $report

set totals [sta::design_power [sta::cmd_corner]]
set cell_mw [expr {[lindex $totals 3] * 1000.0}]
set file [open $report a]
puts $file ""
puts $file "Activity: $activity_source"
puts $file [format "%-34s %8.2f mW" "cells at TT" $cell_mw]
puts $file [format "%-34s %8.2f mW" "SRAM accesses, every cycle" $macro_total]
puts $file [format "%-34s %8.2f mW" "total" [expr {$cell_mw + $macro_total}]]
close $file

# ============================================================================
# Static drop from the bumps
# ============================================================================

foreach net [list $power_net $ground_net] {
  set sources $build_dir/bumps_$net.vsrc
  if {![file exists $sources]} {
    puts "layout_power: $sources missing, run the bump step first"
    continue
  }
  analyze_power_grid -net $net -vsrc $sources \
    -voltage_file $report_dir/${stage}_ir_$net.csv \
    -error_file $report_dir/${stage}_ir_$net.err
}
