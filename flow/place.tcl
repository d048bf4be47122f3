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
# Skid column pin edge
# ============================================================================

# The skid SRAMs stand in one column with all their pins on its east edge, and
# every net between the west half and the realigner passes that edge or the
# gaps in the column. A strip along the edge is kept free of cells, so that
# the wires into the pins find tracks beside them. The strip is a full
# blockage because the detailed placer moves every cell out of a partial one
# and packs them along its far side, 94% full in the first 2 um, where global
# routing overflowed (run r19).
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set skid_x0 ""
set skid_x1 ""
set skid_y0 ""
set skid_y1 ""
set skid_spans {}
foreach {group master pattern count} $macro_groups {
  if {$group ne "skid_ram"} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    set skid_x0 [expr {$skid_x0 eq "" ? $x0 : min($skid_x0, $x0)}]
    set skid_x1 [expr {$skid_x1 eq "" ? $x1 : max($skid_x1, $x1)}]
    lappend skid_spans [list $y0 $y1]
    set skid_y0 [expr {$skid_y0 eq "" ? $y0 : min($skid_y0, $y0)}]
    set skid_y1 [expr {$skid_y1 eq "" ? $y1 : max($skid_y1, $y1)}]
  }
}
if {$skid_x1 eq ""} {
  error "place: no skid SRAM found"
}
# The rows beside the halo start with their end caps, which stay outside
set endcap_width [expr {double([[[ord::get_db] findMaster $tap_master] getWidth]) / $dbu}]
set strip_x0 [expr {$skid_x1 + $macro_halo + $endcap_width + 2 * $site_width}]
set strip_x1 [expr {$strip_x0 + $skid_strip_width}]
set strip_y1 [expr {$skid_y1 + $macro_halo}]

# Beside a macro across the gap, such as the descriptor queue, the strip ends
# short of that macro's halo and the end caps of the rows in front of it. A
# row that the halo cuts part way also ends there, so the cut takes one more
# row at each end.
set strip_cuts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo_x0 [expr {double([$box xMin]) / $dbu - $macro_halo}]
  if {$halo_x0 <= $skid_x1 || $halo_x0 >= $strip_x1 + $endcap_width} {
    continue
  }
  set halo_y0 [expr {double([$box yMin]) / $dbu - $macro_halo - $row_height}]
  set halo_y1 [expr {double([$box yMax]) / $dbu + $macro_halo + $row_height}]
  if {$halo_y0 >= $strip_y1 || $halo_y1 <= $skid_y0} {
    continue
  }
  lappend strip_cuts [list $halo_y0 $halo_y1 [expr {$halo_x0 - $endcap_width - 2 * $site_width}]]
}

set strip_parts {}
set y $skid_y0
foreach cut [lsort -real -index 0 $strip_cuts] {
  lassign $cut cut_y0 cut_y1 cut_x1
  if {$cut_y0 > $y} {
    lappend strip_parts [list $strip_x0 $y $strip_x1 [expr {min($cut_y0, $strip_y1)}]]
  }
  set x1 [expr {min($strip_x1, $cut_x1)}]
  if {$x1 - $strip_x0 >= $site_width} {
    lappend strip_parts [list $strip_x0 [expr {max($cut_y0, $y)}] $x1 [expr {min($cut_y1, $strip_y1)}]]
  }
  set y [expr {max($y, $cut_y1)}]
}
if {$y < $strip_y1} {
  lappend strip_parts [list $strip_x0 $y $strip_x1 $strip_y1]
}

foreach part $strip_parts {
  create_blockage -region $part
  lassign $part x0 y0 x1 y1
  puts [format "skid pin edge strip: x %.2f to %.2f um, y %.2f to %.2f um" $x0 $x1 $y0 $y1]
}

# ============================================================================
# Skid column gaps
# ============================================================================

# A gap wider than two halos has rows across the column. They are kept free
# of cells, so that the whole gap is left to the wires that cross the column.
# The taps of those rows stay where they are, and the blockage is cut around
# them, since the placement check fails on a fixed cell under a blockage.
set skid_spans [lsort -real -index 0 $skid_spans]
set gap_slivers {}
for {set slot 1} {$slot < [llength $skid_spans]} {incr slot} {
  set gap_y0 [expr {[lindex $skid_spans [expr {$slot - 1}] 1] + $macro_halo}]
  set gap_y1 [expr {[lindex $skid_spans $slot 0] - $macro_halo}]
  if {$gap_y1 - $gap_y0 < $row_height} {
    continue
  }
  set gap_x0 [expr {$skid_x0 - $macro_halo}]
  set gap_x1 [expr {$skid_x1 + $macro_halo}]
  set tap_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    if {$x1 > $gap_x0 && $x0 < $gap_x1 && $y0 >= $gap_y0 - 1e-3 && $y0 < $gap_y1} {
      lappend tap_spans [list $x0 $x1]
    }
  }
  set x $gap_x0
  foreach span [lsort -real -index 0 [lsort -unique $tap_spans]] {
    lassign $span tap_x0 tap_x1
    if {$tap_x0 - $x >= $site_width} {
      create_blockage -region [list $x $gap_y0 $tap_x0 $gap_y1]
    }
    set x [expr {max($x, $tap_x1)}]
  }
  if {$gap_x1 - $x >= $site_width} {
    create_blockage -region [list $x $gap_y0 $gap_x1 $gap_y1]
  }

  # Between the gap and the pin edge strip, the rows that cross the column
  # have no end cap, so a cell there would have no tap. Those sites are
  # blocked once the cells are placed, ahead of repair and legalization.
  set sliver_taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    if {$x1 > $gap_x1 && $x0 < $strip_x0 && $y0 >= $gap_y0 - 1e-3 && $y0 < $gap_y1} {
      lappend sliver_taps [list $x0 $x1]
    }
  }
  set x $gap_x1
  foreach span [lsort -real -index 0 [lsort -unique $sliver_taps]] {
    lassign $span tap_x0 tap_x1
    if {$tap_x0 - $x >= $site_width} {
      lappend gap_slivers [list $x $gap_y0 $tap_x0 $gap_y1]
    }
    set x [expr {max($x, $tap_x1)}]
  }
  if {$strip_x0 - $x >= $site_width} {
    lappend gap_slivers [list $x $gap_y0 $strip_x0 $gap_y1]
  }
  puts [format "skid column gap: y %.2f to %.2f um kept free of cells, %d taps" \
    $gap_y0 $gap_y1 [llength $tap_spans]]
}

# ============================================================================
# Short rows between macros
# ============================================================================

# A row that two halos, or a halo and the core edge, cut shorter than the M5
# strap pitch is fed by one strap pair at most, from one end. A clock leaf
# buffer in such rows, between the lane 1 action table and the skid column,
# gave the worst VSS drop of run r20, so these rows hold no cells but their
# end caps.
set short_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  if {$x1 - $x0 >= $m5_pitch} {
    continue
  }
  dict lappend short_rows [format "%.3f %.3f" $x0 $x1] \
    [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# One blockage for each run of abutting rows of the same extent
dict for {extent spans} $short_rows {
  lassign $extent x0 x1
  set spans [lsort -real -index 0 $spans]
  lassign [lindex $spans 0] run_y0 run_y1
  lappend spans {}
  foreach span [lrange $spans 1 end] {
    if {$span ne {} && abs([lindex $span 0] - $run_y1) < 1e-3} {
      set run_y1 [lindex $span 1]
      continue
    }
    create_blockage -region [list [expr {$x0 + $endcap_width}] $run_y0 [expr {$x1 - $endcap_width}] $run_y1]
    puts [format "short rows: x %.2f to %.2f um, y %.2f to %.2f um" $x0 $x1 $run_y0 $run_y1]
    if {$span ne {}} {
      lassign $span run_y0 run_y1
    }
  }
}

# ============================================================================
# Read-select gates of the skid buffer
# ============================================================================

# Each gate that selects between the skid halves takes read data from two
# macros whose pins lie up to 60 um apart. Bank 1's 256 gates can't stand
# between its halves, where the descriptor queue is, so they gather in the
# corner below the queue, where their horizontal wires overflowed on M2
# (run r22). Padding spreads them over more rows.
set select_gates {}
foreach {group master pattern count} $macro_groups {
  if {$group ne "skid_ram"} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend select_gates [[$load getInst] getName]
        }
      }
    }
  }
}
set select_gates [lsort -unique $select_gates]
if {[llength $select_gates] == 0} {
  error "place: no load on the skid SRAMs' read data"
}
set_placement_padding -left $select_padding -right $select_padding -instances [get_cells $select_gates]
puts "skid read-select gates padded: [llength $select_gates]"

# ============================================================================
# Global placement and scan chains
# ============================================================================

# Cells swell where the routes of a trial placement fill more than 90% of
# their capacity. At the placer's own aim of 100% nothing changed, and the
# edges of the skid column kept their overflow (run r12).
global_placement -timing_driven -routability_driven \
  -routability_target_rc_metric $route_demand_target -density $place_density

# Chains follow the placed flops, so they are stitched only now
stitch_scan_chains
global_connect
global_placement -incremental -routability_driven \
  -routability_target_rc_metric $route_demand_target -density $place_density

foreach sliver $gap_slivers {
  create_blockage -region $sliver
}
puts "skid column gap ends blocked after global placement: [llength $gap_slivers]"

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement

# Every input port gets its own buffer, so that no port pin drives flops or
# logic directly and the port's load is one known cell
buffer_ports -inputs

# Setup repair takes out a buffer that does not pay, as it did behind
# m_axis_tready (run r12), and the sign-off asks for one at every port, so
# the input buffers are kept as they are
set input_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend input_buffers [[[lindex $loads 0] getInst] getName]
  }
}
set_dont_touch [get_cells $input_buffers]
puts "input port buffers kept: [llength $input_buffers]"

# Outputs driven straight from a flop, as the last flop of a scan chain drives
# its scan_out port, get a buffer of their own in front of the port alone, so
# that the flop's other loads keep their timing
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver eq "" || [string match BUF* $driver] || [string match INV* $driver]} {
    continue
  }
  insert_buffer -buffer_cell $output_port_buffer -load_pins [get_ports [$bterm getName]] \
    -buffer_name output_port_buffer -net_name output_port_net
  puts "output port [$bterm getName] buffered after $driver"
}

# scan_en is held constant here, and the repair sees no slew on its tree
# unless the case is lifted for it (run r13)
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_sdc $sdc_file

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
