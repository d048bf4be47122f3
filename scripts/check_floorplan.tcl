# ----------------------------------------------------------------------------
# check_floorplan.tcl   Floorplan and scan targets on a placed DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env CHECK_DEF $build_dir/3_place.def]

read_physical_libraries
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set misses 0
set notes  {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc miss {text} {
  puts "MISS  $text"
  incr ::misses
}

proc pass {text} {
  puts "ok    $text"
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    return 99
  }
  return $number
}

# ============================================================================
# Outline and utilization
# ============================================================================

set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set aspect      [expr {$core_height / $core_width}]

if {abs($aspect - $aspect_ratio) > 0.01 * $aspect_ratio} {
  miss [format "aspect %.3f, planned %.2f" $aspect $aspect_ratio]
} else {
  pass [format "aspect %.3f (height over width, %.1f x %.1f um)" $aspect $core_width $core_height]
}

set cell_area  0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# Taps, repair and scan add to the starting utilization; more than twelve
# points over it leaves too little room for the clock tree and hold repair
set utilization_ceiling [expr {$core_utilization + 0.12}]
if {$utilization < $core_utilization - 0.01 || $utilization > $utilization_ceiling} {
  miss [format "utilization %.1f%%, planned %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_ceiling}]]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area]
}

# ============================================================================
# Threshold voltages
# ============================================================================

# Share of SLVT cells among the standard cells, taps and fillers left out;
# the specification allows at most 35%. The environment can tighten it,
# which is how a miss of this check is shown.
set slvt_share_max [setting_from_env CHECK_SLVT_MAX 0.35]
set cell_count 0
set slvt_count 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }
}
set slvt_share [expr {$cell_count > 0 ? double($slvt_count) / $cell_count : 1.0}]
if {$cell_count == 0 || $slvt_share > $slvt_share_max} {
  miss [format "SLVT cells %d of %d (%.1f%%), planned at most %.0f%%" \
    $slvt_count $cell_count [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
} else {
  pass [format "SLVT cells %d of %d (%.1f%%, at most %.0f%%)" \
    $slvt_count $cell_count [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}

# ============================================================================
# Macros
# ============================================================================

set macro_count 0
foreach {group master pattern count} $macro_groups {
  incr macro_count $count
}
if {[llength $macros] != $macro_count} {
  miss "[llength $macros] macros, planned $macro_count"
}

# Halo boxes, macro pins on the M4 tracks, core bounds
set halo [expr {round($macro_halo * $dbu)}]
set halo_boxes {}
set track_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
set track_ys   [$track_grid getGridY]
set track_y0   [lindex $track_ys 0]
set track_step [expr {[lindex $track_ys 1] - $track_y0}]
set off_track_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  lappend halo_boxes [list $inst \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is not fixed ([$inst getPlacementStatus])"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre_y - $track_y0) % $track_step != 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    miss "$name in [$inst getOrient] at y [um [$box yMin]] has $off_track pins off the M4 tracks"
    incr off_track_macros
  }
  if {[$box xMin] < [[$block getCoreArea] xMin] || [$box xMax] > [[$block getCoreArea] xMax] ||
      [$box yMin] < [[$block getCoreArea] yMin] || [$box yMax] > [[$block getCoreArea] yMax]} {
    miss "$name lies outside the core"
  }
}

if {$off_track_macros == 0} {
  pass "signal pins of [llength $macros] macros on the M4 tracks"
}

# No two macros overlap, and no cell stands in a halo
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      miss "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  foreach halo_box $halo_boxes {
    lassign $halo_box macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 10} {
        miss "[$inst getName] stands in the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell in the $macro_halo um halos of [llength $macros] macros"
} elseif {$intruders > 10} {
  miss "$intruders cells in macro halos in all"
}

# Pins facing as planned, judged from the placed pin shapes
set facing_misses 0
foreach {group master pattern count} $macro_groups {
  set members {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend members [list [$inst getName] $inst]
    }
  }
  set members [lsort -dictionary -index 0 $members]
  if {[llength $members] != $count} {
    miss "$group: [llength $members] macros, planned $count"
    continue
  }
  set planned [dict get $macro_facing $group]
  set index 0
  foreach member $members {
    set inst [lindex $member 1]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
    set side [expr {$sum / $pins < $centre ? "west" : "east"}]
    set expected [lindex $planned [expr {min($index, [llength $planned] - 1)}]]
    if {$side ne $expected} {
      miss "[$inst getName] has its pins $side, planned $expected"
      incr facing_misses
    }
    incr index
  }
}
if {$facing_misses == 0} {
  pass "macro pins face as planned"
}

# ============================================================================
# Pins
# ============================================================================

set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set planned_sides [list \
  $pins_west        west \
  $pins_east        east \
  $pins_north_east  east \
  $pins_south       south \
  core_clk          south]

set side_misses 0
set layer_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set expected ""
  foreach {patterns side} $planned_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set side [pin_side $bterm]
  if {$expected eq ""} {
    miss "$name has no planned side"
    incr side_misses
    continue
  }
  if {$side ne $expected} {
    miss "$name on the $side edge, planned $expected"
    incr side_misses
    continue
  }
  set allowed [expr {$side in {west east} ? $pin_layers_horizontal : $pin_layers_vertical}]
  foreach layer [pin_layers $bterm] {
    if {$layer ni $allowed} {
      miss "$name on $layer, planned [join $allowed /]"
      incr layer_misses
    }
  }
  set box [$bterm getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach pattern $pins_north_east {
    if {[string match $pattern $name] && $y < $die_height / 2} {
      miss [format "%s at y %.1f, planned on the north half of the east edge" $name $y]
      incr side_misses
    }
  }
}

set clock_box [[$block findBTerm core_clk] getBBox]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
if {abs($clock_x - $die_width / 2) > 2.0} {
  miss [format "core_clk at x %.1f, planned at the centre %.1f" $clock_x [expr {$die_width / 2}]]
  incr side_misses
}
if {$side_misses == 0 && $layer_misses == 0} {
  pass "$pin_count pins on their planned edges and layers, core_clk at the south centre"
}

# ============================================================================
# Routing layers
# ============================================================================

set top_signal [layer_number [lindex [split $signal_layers -] end]]
set top_clock  [layer_number [lindex [split $clock_layers -] end]]
if {$top_signal > 7 || $top_clock > 7} {
  miss "flow routes signals up to $signal_layers and clocks up to $clock_layers"
}

set wiring_misses 0
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {$layer ne "" && !$power && [layer_number $layer] > 7} {
        miss "[$net getName] has special wiring on $layer"
        incr wiring_misses
      }
    }
  }
  if {$power} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [layer_number [$layer getName]] > 7} {
      miss "[$net getName] is routed on [$layer getName]"
      incr wiring_misses
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach layer [pin_layers $bterm] {
    if {[layer_number $layer] > 7} {
      miss "pin [$bterm getName] on $layer"
      incr wiring_misses
    }
  }
}
if {$wiring_misses == 0} {
  pass "signals on M1 to M7, M8 and M9 carry power only"
}

# ============================================================================
# Scan chains
# ============================================================================

set scan_flops {}
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set plain_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  miss "$plain_flops flops without scan"
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
        break
      }
    }
    set net $next
  }
  return unknown
}

# Repair may have put buffers or inverters into a chain; they are followed
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        lappend found [list $inst $net]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINVDC|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# The scan output port of a net, also behind buffers
proc scan_port {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A" &&
          [regexp {^(BUF|INV|CKINVDC|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return ""
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}

if {$stitched == 0} {
  puts "note  scan chains not stitched yet, not judged"
} else {
  set lengths {}
  set seen 0
  set chain_misses 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      miss "$scan_in_port\[$chain\] drives no chain"
      incr chain_misses
      continue
    }
    set net [$bterm getNet]
    set length 0
    set previous ""
    set last ""
    set first_stage ""
    set ended 0
    while {1} {
      set out [scan_port $net]
      if {$out ne ""} {
        set ended 1
        if {$out ne "$scan_out_port\[$chain\]"} {
          miss "chain $chain ends at $out"
          incr chain_misses
        }
        break
      }
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        miss "chain $chain forks or stops after $length flops"
        incr chain_misses
        break
      }
      set inst [lindex $next 0 0]
      # A synchronizer's first stage may feed its own second stage alone
      if {$first_stage ne "" && [$inst getName] ne [string map {stage1 stage2} $first_stage]} {
        miss "chain $chain passes from the synchronizer stage $first_stage to [$inst getName]"
        incr chain_misses
      }
      set first_stage ""
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Q] getNet]
        set previous "latch"
        continue
      }
      set domain [clock_port [[$inst findITerm CLK] getNet]]
      if {$previous ne "" && $previous ne "latch" && $previous ne $domain} {
        miss "chain $chain passes from $previous to $domain at [$inst getName] without a lockup latch"
        incr chain_misses
      }
      set previous $domain
      set last $inst
      if {[string match $sync_first_stage [$inst getName]]} {
        set first_stage [$inst getName]
      }
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$length > [llength $scan_flops]} {
        miss "chain $chain loops"
        incr chain_misses
        break
      }
    }
    if {$ended && [string match $sync_first_stage [$last getName]]} {
      miss "chain $chain ends on the synchronizer stage [$last getName]"
      incr chain_misses
    }
    lappend lengths $length
    incr seen $length
  }
  if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
      miss "chains from $shortest to $longest flops, planned within one"
      incr chain_misses
    }
  }
  if {$seen != [llength $scan_flops]} {
    miss "$seen of [llength $scan_flops] scan flops in chains"
    incr chain_misses
  }
  if {$chain_misses == 0} {
    pass "$scan_chain_count chains of $shortest to $longest flops, [llength $scan_flops] scan flops"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$misses > 0} {
  puts "check_floorplan: $misses misses in $def_file"
  exit 1
}
puts "check_floorplan: all targets met in $def_file"
exit 0
