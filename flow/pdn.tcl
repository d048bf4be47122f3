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
# M6 over the skid column
# ============================================================================

# Over the skid SRAMs M6 is the only horizontal signal layer. The write data
# come from the input stage west of the column to pins on its east edge, so
# about 1,000 wires cross it there, and global routing overflowed by one
# track over its macros in two of three placements (run r23). The M6 straps
# are cut back to the macro outline, which frees one track in seven. The M5
# straps that feed the macros' M4 bars stay, and take their current from the
# M6 straps in the gaps and halos at both ends of each macro.
set block [ord::get_db_block]
set m6_layer [[ord::get_db_tech] findLayer M6]
set skid_boxes {}
foreach {group master pattern count} $macro_groups {
  if {$group ne "skid_ram"} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend skid_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc via_touches_layer {sbox layer} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
}

if {[llength $skid_boxes] == 0} {
  error "pdn: no skid SRAM found"
}

set cut_count 0
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      foreach skid_box $skid_boxes {
        lassign $skid_box bx0 by0 bx1 by1
        set x0 [$sbox xMin]
        set y0 [$sbox yMin]
        set x1 [$sbox xMax]
        set y1 [$sbox yMax]
        if {$y1 <= $by0 || $y0 >= $by1 || $x1 <= $bx0 || $x0 >= $bx1} {
          continue
        }
        if {[$sbox isVia]} {
          if {[via_touches_layer $sbox $m6_layer] && $x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
            odb::dbSBox_destroy $sbox
          }
          break
        }
        if {[$sbox getTechLayer] ne $m6_layer} {
          break
        }
        set shape [$sbox getWireShapeType]
        if {$x0 < $bx0} {
          odb::dbSBox_create $swire $m6_layer $x0 $y0 $bx0 $y1 $shape
        }
        if {$x1 > $bx1} {
          odb::dbSBox_create $swire $m6_layer $bx1 $y0 $x1 $y1 $shape
        }
        odb::dbSBox_destroy $sbox
        incr cut_count
        break
      }
    }
  }
}
puts "M6 straps cut over the skid column: $cut_count"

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
