# ----------------------------------------------------------------------------
# floorplan.tcl   Outline, macros, taps and pins of geneve_decap
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

set_thread_count $thread_count

# ============================================================================
# Netlist
# ============================================================================

read_physical_libraries
read_libraries SS
read_verilog $netlist_file
link_design $design_name

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# ============================================================================
# Outline
# ============================================================================

# Flops are counted at the area of their scan twins, which replace them
# before placement.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin_master $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [expr {sqrt($core_area / $aspect_ratio)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect_ratio / $row_height) * $row_height}]
set computed_width  $core_width
set computed_height $core_height
if {[info exists frozen_core_width]} {
  set core_width  $frozen_core_width
  set core_height $frozen_core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

set core_box [$block getCoreArea]
set core_x0  [to_um [$core_box xMin]]
set core_y0  [to_um [$core_box yMin]]
set core_x1  [to_um [$core_box xMax]]
set core_y1  [to_um [$core_box yMax]]

# ============================================================================
# Macros
# ============================================================================

proc find_macros {master_name pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: $count instances of $master_name named $pattern expected, [llength $found] found"
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc macro_width {inst} {
  return [to_um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [to_um [[$inst getMaster] getHeight]]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# The kit's SRAMs have their pins on the west edge in R0
proc facing_orient {group index} {
  set facing [dict get $::macro_facing $group]
  set side [lindex $facing [expr {min($index, [llength $facing] - 1)}]]
  return [expr {$side eq "west" ? "R0" : "MY"}]
}

# Macro pins sit on M4 tracks when the origin is on the 48 nm grid. The
# kit's SRAMs are a whole number of tracks tall with their pins a quarter
# track above a grid line, so a mirror in y leaves the pins a quarter track
# below one. The origin of a mirrored macro goes half a track up to bring
# them back onto the tracks.
proc place_on_grid {inst x y orient} {
  set x [snap_down $x $::site_width]
  set y [snap_down $y 0.048]
  if {$orient in {R180 MX}} {
    set y [expr {$y + 0.024}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set macros [dict create]
foreach {group master pattern count} $macro_groups {
  dict set macros $group [find_macros $master $pattern $count]
}

set table_width 0.0
foreach group $table_column_order {
  foreach inst [dict get $macros $group] {
    set table_width [expr {max($table_width, [macro_width $inst])}]
  }
}
set skid_width [macro_width [lindex [dict get $macros skid_ram] 0]]
set desc_width [macro_width [lindex [dict get $macros desc_ram] 0]]

# The north rows hold both table columns, the skid column, the descriptor
# queue and the descriptor output strip. Where the outline is too narrow
# for all of them, the channel between the table columns gives way.
set fixed_width [expr {2 * $table_width + $macro_gap + $skid_width + $skid_desc_gap \
                       + $desc_width + $desc_strip}]
set channel [expr {min($table_channel, $core_x1 - $core_x0 - $fixed_width)}]
if {$channel < $table_channel_min} {
  error "floorplan: table channel of [format %.1f $channel] um is under $table_channel_min um"
}

# Table columns, pins facing the channel and the walker in it
set west_column_edge [expr {$core_x0 + $table_width}]
set east_column_edge [expr {$west_column_edge + $channel}]

foreach lane {0 1} {
  set y_top $core_y1
  foreach group $table_column_order {
    set inst [lindex [dict get $macros $group] $lane]
    set y [expr {$y_top - [macro_height $inst]}]
    if {$lane == 0} {
      set x [expr {$west_column_edge - [macro_width $inst]}]
    } else {
      set x $east_column_edge
    }
    place_on_grid $inst $x $y [facing_orient $group $lane]
    set y_top [expr {$y - $macro_gap}]
  }
}
set table_bottom [expr {$y_top + $macro_gap}]

# Skid buffer column from the south edge, pins facing east
set skid_x [expr {$east_column_edge + $table_width + $macro_gap}]
set y $core_y0
set bank 0
foreach index $skid_column_order {
  set inst [lindex [dict get $macros skid_ram] $index]
  place_on_grid $inst $skid_x $y [lindex $skid_column_orient $bank]
  set y [expr {$y + [macro_height $inst]}]
  if {$bank < [llength $skid_gaps]} {
    set y [expr {$y + [lindex $skid_gaps $bank]}]
  }
  incr bank
}
set skid_east [expr {$skid_x + $skid_width}]

# Descriptor queue in the north-east corner, pins facing the output strip
set desc_x [expr {$core_x1 - $desc_strip - $desc_width}]
set y_top $core_y1
set bank 0
foreach inst [dict get $macros desc_ram] {
  set y [expr {$y_top - [macro_height $inst]}]
  place_on_grid $inst $desc_x $y [facing_orient desc_ram $bank]
  set y_top [expr {$y - $macro_gap}]
  incr bank
}
set desc_bottom [expr {$y_top + $macro_gap}]

set realign_band [expr {$core_x1 - $skid_east - $macro_halo}]
if {$realign_band < $realign_band_min} {
  error "floorplan: realigner band of [format %.1f $realign_band] um is under $realign_band_min um"
}

# ============================================================================
# Taps
# ============================================================================

# Rows are cut back by the halo, so no cell can stand in a keep-out
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc edge_span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

set keepout $pin_corner_keepout
set desc_pin_bottom [expr {$desc_bottom - $macro_halo}]

# Stream in below the table block, whose west column covers M4 at the edge
set_io_pin_constraint -pin_names [port_names $pins_west] \
  -region left:[edge_span $keepout [expr {$table_bottom - $macro_halo}]]
set_io_pin_constraint -pin_names [port_names $pins_east] \
  -region right:[edge_span $keepout $desc_pin_bottom]
set_io_pin_constraint -pin_names [port_names $pins_north_east] \
  -region right:[edge_span $desc_pin_bottom [expr {$die_height - $keepout}]]
set_io_pin_constraint -pin_names [port_names $pins_south] -region bottom:*

place_pin -pin_name core_clk -layer $clock_pin_layer \
  -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

place_pins \
  -hor_layers       $pin_layers_horizontal \
  -ver_layers       $pin_layers_vertical \
  -corner_avoidance $keepout \
  -exclude          top:*

# ============================================================================
# Scan flops
# ============================================================================

swap_scan_flops

# ============================================================================
# Report
# ============================================================================

set placed_cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set placed_cell_area [expr {$placed_cell_area + [master_area [$inst getMaster]]}]
  }
}

set report [open $report_dir/floorplan.rpt w]
puts $report "Outline of $design_name"
puts $report [format "  %-28s %s" netlist $netlist_file]
puts $report [format "  %-28s %10.1f um2" "cell area with scan flops" $cell_area]
puts $report [format "  %-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "  %-28s %10.2f" "starting utilization" $core_utilization]
puts $report [format "  %-28s %10.3f x %.3f um" "core, computed" $computed_width $computed_height]
puts $report [format "  %-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "  %-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "  %-28s %10.3f um" "core margin" $core_margin]
puts $report [format "  %-28s %10.1f um2" "cells and taps placed" $placed_cell_area]
puts $report [format "  %-28s %10.1f %%" "utilization with taps" \
  [expr {100.0 * ($placed_cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report ""
puts $report "Bands"
puts $report [format "  %-28s %10.1f um" "table channel" $channel]
puts $report [format "  %-28s %10.1f um" "table block bottom" $table_bottom]
puts $report [format "  %-28s %10.1f um" "realigner band" $realign_band]
puts $report [format "  %-28s %10.1f um" "descriptor queue bottom" $desc_bottom]
puts $report ""
puts $report "Macros"
foreach group [dict keys $macros] {
  foreach inst [dict get $macros $group] {
    set box [$inst getBBox]
    puts $report [format "  %-14s %-44s %-5s %8.3f %8.3f %8.3f %8.3f" $group [$inst getName] \
      [$inst getOrient] [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
}
close $report
puts [exec cat $report_dir/floorplan.rpt]

write_stage 1_floorplan
