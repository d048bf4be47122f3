# ----------------------------------------------------------------------------
# layout_power.tcl   Power and static drop estimate at placement
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set stage      [setting_from_env LAYOUT_STAGE 3_place]
set power_dir  [setting_from_env POWER_DIR $project_dir/build/power]
file mkdir $power_dir

set_thread_count $thread_count

read_physical_libraries
read_libraries TT
read_def $build_dir/$stage.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# The kit leaves M8 and M9 without resistance, and the solver stops on that
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ============================================================================
# Activity
# ============================================================================

# Ports and registers take the workload's activity by name and the rest is
# propagated from them. An input that the file misses toggles at the
# default below, and a register that it misses follows its D input.
set activity_file    [setting_from_env ACTIVITY_FILE $power_dir/workload.saif]
set activity_scope   [setting_from_env ACTIVITY_SCOPE tb_geneve_decap/dut]
set default_activity 0.1

set_power_activity -input -activity $default_activity -duty 0.5
if {[file exists $activity_file]} {
  if {[string match *.vcd $activity_file]} {
    read_vcd -scope $activity_scope $activity_file
  } else {
    read_saif -scope $activity_scope $activity_file
  }
  set activity_source [file tail $activity_file]
} else {
  puts "layout_power: no activity file $activity_file, default activity only"
  set activity_source "default $default_activity per cycle"
}

estimate_parasitics -placement

# ============================================================================
# Power at TT
# ============================================================================

# Access power of every SRAM, reading or writing every cycle, comes on top of
# its Liberty view
set sram_access_mw {fakeram7_64x256 2.5 fakeram_256x64 1.5 fakeram7_256x32 1.0}

set block [ord::get_db_block]
set macros {}
set sram_total_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_access_mw $master]} {
    lappend macros $inst
    set sram_total_mw [expr {$sram_total_mw + [dict get $sram_access_mw $master]}]
  }
}

report_power > $power_dir/${stage}_power.rpt

# Groups from the report, in watts
set groups [dict create]
set file [open $power_dir/${stage}_power.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    dict set groups $group $watts
  }
}
close $file

proc milliwatts {watts} {
  return [expr {$watts * 1000.0}]
}

set cells_mw  [milliwatts [expr {[dict get $groups Sequential] + [dict get $groups Combinational]}]]
set clock_mw  [milliwatts [dict get $groups Clock]]
set liberty_macro_mw [milliwatts [dict get $groups Macro]]
set total_mw  [expr {[milliwatts [dict get $groups Total]] + $sram_total_mw}]

# ============================================================================
# Static drop from the bumps
# ============================================================================

# Feed points come from the sign-off configuration's [power] table
set bump_file [setting_from_env BUMP_FILE $project_dir/signoff/bumps.toml]
set feed_points [dict create $power_net {} $ground_net {}]
set net ""
set file [open $bump_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*sources\.(\w+)} $line -> net]} {
    continue
  }
  if {$net ne "" && [regexp {\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> x y]} {
    dict lappend feed_points $net [list $x $y]
  }
}
close $file

set_pdnsim_net_voltage -net $power_net  -voltage $supply_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0.0

# An instance power given to the solver replaces the macro's own, so each
# SRAM gets its Liberty power plus its access power. The database may keep
# the name escaped, so cells are matched without backslashes.
set scene [sta::cmd_scene]
set sram_cells [dict create]
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  dict set sram_cells [string map {\\ ""} [get_full_name $cell]] $cell
}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set cell [dict get $sram_cells [string map {\\ ""} [$inst getName]]]
  set liberty_watts [lindex [sta::instance_power $cell $scene] 3]
  set_pdnsim_inst_power -inst [$inst getName] \
    -power [expr {$liberty_watts + [dict get $sram_access_mw $master] * 1e-3}]
}

foreach net [list $power_net $ground_net] volts [list $supply_voltage 0.0] {
  set file [open $power_dir/bumps_$net.vsrc w]
  foreach point [dict get $feed_points $net] {
    puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$point $top_strap_width $volts]
  }
  close $file
}

# Worst drop at the cell and macro supply pins, with its place, and the
# mean drop of each 20 um tile
set tile_size 20.0
proc analyze_rail {net volts} {
  set voltages $::power_dir/${::stage}_ir_$net.csv
  analyze_power_grid -net $net -vsrc $::power_dir/bumps_$net.vsrc \
    -voltage_file $voltages -error_file $::power_dir/${::stage}_ir_$net.err

  set worst {0.0 0.0 0.0 ""}
  set tiles [dict create]
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {abs($volts - $voltage) * 1000.0}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $x $y $inst]
    }
    set tile [list [expr {int($x / $::tile_size)}] [expr {int($y / $::tile_size)}]]
    dict lappend tiles $tile $drop
  }
  close $file

  set means {}
  dict for {tile values} $tiles {
    lappend means [list [tcl::mathop::/ [tcl::mathop::+ {*}$values] [llength $values]] {*}$tile]
  }
  return [list $worst [lrange [lsort -real -decreasing -index 0 $means] 0 4]]
}

set drops [dict create]
foreach net [list $power_net $ground_net] volts [list $supply_voltage 0.0] {
  dict set drops $net [analyze_rail $net $volts]
}

# ============================================================================
# Maps by layer
# ============================================================================

# The solver keeps no node voltages for Tcl, but the IR drop heat map of the
# open tools' viewer does, by layer. The worst tile on M8 gives the share of
# the bumps, M9 and M8. Only a session with the viewer draws the maps.
set layer_drops [dict create]
if {[llength [info commands gui::set_heatmap]]} {
  set hidden {}
  foreach control {Layers/M8 Layers/M9 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
  }
  foreach net [list $power_net $ground_net] {
    analyze_power_grid -net $net -vsrc $power_dir/bumps_$net.vsrc
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop ShowLegend 1

    # The map is filled when it is first drawn after a solve, so the rail's
    # own picture comes before the layers are dumped
    gui::set_heatmap IRDrop Layer M1
    gui::set_heatmap IRDrop rebuild
    save_image -width 1400 {*}$hidden -display_option {{Heat Maps/IR Drop} true} \
      $power_dir/${stage}_ir_$net.png

    foreach layer {M1 M7 M8 M9} {
      gui::set_heatmap IRDrop Layer $layer
      gui::set_heatmap IRDrop rebuild
      save_image -width 1400 {*}$hidden -display_option {{Heat Maps/IR Drop} true} \
        $power_dir/${stage}_ir_${net}_$layer.png
      set dump $power_dir/${stage}_ir_${net}_$layer.csv
      if {[catch {gui::dump_heatmap IRDrop $dump} message]} {
        puts "layout_power: no map of $net on $layer ($message)"
        continue
      }
      set worst 0.0
      set file [open $dump]
      gets $file
      while {[gets $file line] >= 0} {
        set value [lindex [split $line ,] end]
        if {[string is double -strict $value] && $value > $worst} {
          set worst $value
        }
      }
      close $file
      dict set layer_drops $net $layer $worst
    }
  }
} else {
  puts "layout_power: no viewer in this session, so no maps by layer"
}

# ============================================================================
# Summary
# ============================================================================

set limit_mv [expr {$supply_voltage * 1000.0 * 0.024}]
set summary $power_dir/${stage}_power_summary.rpt
set file [open $summary w]
puts $file "Power and static drop estimate of $design_name at $stage"
puts $file "TT Liberty, placement parasitics, no clock tree, activity from $activity_source"
puts $file ""
puts $file [format "%-36s %9s" "Power" "mW"]
puts $file [format "%-36s %9.2f" "cells (sequential, combinational)" $cells_mw]
puts $file [format "%-36s %9.2f" "clock nets and gates" $clock_mw]
puts $file [format "%-36s %9.2f" "SRAMs, Liberty views" $liberty_macro_mw]
puts $file [format "%-36s %9.2f" "SRAMs, access every cycle" $sram_total_mw]
puts $file [format "%-36s %9.2f" "total" $total_mw]
puts $file ""
puts $file [format "%-5s %-22s %9s %7s %10s %9s %9s  %s" \
  "Net" "Part" "drop mV" "%" "1.25x mV" "x um" "y um" "instance"]
foreach net [list $power_net $ground_net] {
  lassign [lindex [dict get $drops $net] 0] drop x y inst
  puts $file [format "%-5s %-22s %9.2f %7.3f %10.2f %9.2f %9.2f  %s" $net "supply pins" $drop \
    [expr {$drop / ($supply_voltage * 10.0)}] [expr {$drop * 1.25}] $x $y $inst]
  if {[dict exists $layer_drops $net]} {
    dict for {layer drop} [dict get $layer_drops $net] {
      puts $file [format "%-5s %-22s %9.2f %7.3f %10.2f" $net "worst tile on $layer" $drop \
        [expr {$drop / ($supply_voltage * 10.0)}] [expr {$drop * 1.25}]]
    }
  }
}
puts $file ""
puts $file [format "Limit %.1f mV (2.4%%) at the workload's power, 10.0 mV of it for bumps, M9 and M8" $limit_mv]
puts $file ""
puts $file "Tiles of $tile_size um with the highest mean drop on the whole grid"
puts $file [format "%-5s %9s %9s %9s" "Net" "mean mV" "x um" "y um"]
foreach net [list $power_net $ground_net] {
  foreach tile [lindex [dict get $drops $net] 1] {
    lassign $tile mean column row
    puts $file [format "%-5s %9.2f %4.0f-%-4.0f %4.0f-%-4.0f" $net $mean \
      [expr {$column * $tile_size}] [expr {($column + 1) * $tile_size}] \
      [expr {$row * $tile_size}] [expr {($row + 1) * $tile_size}]]
  }
}
close $file

set file [open $summary]
puts [read $file]
close $file
