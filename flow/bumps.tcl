# ----------------------------------------------------------------------------
# bumps.tcl   Bump feed points on the M9 straps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_physical_libraries
read_db $build_dir/2_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# ============================================================================
# Bump array
# ============================================================================

# Positions along one side, centred on the die. A bump counts only where its
# pad lies wholly over the die, and of the two centred phases the one with
# more such bumps is taken.
proc bump_positions {length} {
  set best {}
  set half_pad [expr {$::bump_pad_size / 2}]
  foreach phase {0.0 0.5} {
    set positions {}
    set centre [expr {$length / 2}]
    set reach [expr {int(ceil($length / $::bump_pitch)) + 1}]
    for {set k -$reach} {$k <= $reach} {incr k} {
      set position [expr {$centre + ($k + $phase) * $::bump_pitch}]
      if {$position >= $half_pad && $position <= $length - $half_pad} {
        lappend positions $position
      }
    }
    if {[llength $positions] > [llength $best]} {
      set best $positions
    }
  }
  return $best
}

set columns [bump_positions $die_x1]
set rows    [bump_positions $die_y1]

# ============================================================================
# M9 straps
# ============================================================================

proc top_straps {net_name} {
  set straps {}
  set net [$::block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list \
        [expr {double([$box xMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}] \
        [expr {double([$box yMin]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
    }
  }
  return $straps
}

set straps [dict create \
  $power_net  [top_straps $power_net] \
  $ground_net [top_straps $ground_net]]

# ============================================================================
# Feed points
# ============================================================================

# VDD and VSS alternate in a checkerboard; every strap of the bump's net
# under its pad gets feed points along the pad
set points [dict create $power_net {} $ground_net {}]
set half_pad [expr {$bump_pad_size / 2}]
set bump_count [dict create $power_net 0 $ground_net 0]
for {set column 0} {$column < [llength $columns]} {incr column} {
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set x [lindex $columns $column]
    set y [lindex $rows $row]
    set net [expr {($column + $row) % 2 == 0 ? $power_net : $ground_net}]
    dict incr bump_count $net
    foreach strap [dict get $straps $net] {
      lassign $strap x0 x1 y0 y1
      if {$x1 <= $x - $half_pad || $x0 >= $x + $half_pad} {
        continue
      }
      set feed_x [expr {min(max(($x0 + $x1) / 2, $x - $half_pad), $x + $half_pad)}]
      set feed_x [expr {min(max($feed_x, $x0), $x1)}]
      foreach offset $bump_points_along {
        set feed_y [expr {$y + $offset}]
        if {$feed_y > $y0 && $feed_y < $y1} {
          dict lappend points $net [list $feed_x $feed_y]
        }
      }
    }
  }
}

# ============================================================================
# Output
# ============================================================================

# A fragment for the sign-off configuration's [power] table
set toml [open $build_dir/bumps.toml w]
puts $toml "# Bump feed points of $design_name: $bump_pitch um array, $bump_pad_size um pads"
foreach net [list $power_net $ground_net] {
  puts $toml "sources.$net = \["
  set lines {}
  foreach point [dict get $points $net] {
    lappend lines [format "  \[\"M9\", %.3f, %.3f\]" {*}$point]
  }
  puts $toml "[join $lines ",\n"]"
  puts $toml "\]"
}
close $toml

# Source files for the flow's own drop analysis
foreach net [list $power_net $ground_net] volts [list $supply_voltage 0.0] {
  set file [open $build_dir/bumps_$net.vsrc w]
  foreach point [dict get $points $net] {
    puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$point $top_strap_width $volts]
  }
  close $file
}

puts [format "bumps: %d columns at %s, %d rows at %s" \
  [llength $columns] [join [lmap v $columns {format %.1f $v}] " "] \
  [llength $rows] [join [lmap v $rows {format %.1f $v}] " "]]
foreach net [list $power_net $ground_net] {
  puts "bumps: $net [dict get $bump_count $net] bumps, [llength [dict get $points $net]] feed points"
}
