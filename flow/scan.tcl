# ----------------------------------------------------------------------------
# scan.tcl   Scan flop swap and chain stitching
# ----------------------------------------------------------------------------

# ============================================================================
# Flop swap
# ============================================================================

proc scan_twin_master {master} {
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]} {
    return ""
  }
  if {![dict exists $::scan_twins $base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "[dict get $::scan_twins $base]_$suffix"]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc signal_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# The database cannot swap masters whose pins differ, so each flop is
# rebuilt under its own name on the scan twin and takes over its nets.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $::scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin_master [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    $inst rename "${name}_plain"
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setLocation {*}$location
      $flop setOrient $orient
      $flop setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
  return $swapped
}

# ============================================================================
# Clock domains
# ============================================================================

# Follows a clock pin back through gates and buffers to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return unknown
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set candidate [signal_net $inst $pin]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq "NULL"} {
      return unknown
    }
    set net $next
  }
  return unknown
}

# ============================================================================
# Chain stitching
# ============================================================================

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes buffers and ties that were left driving nothing
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set input [signal_net $driver A]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Orders the flops of one strip up its west half and down its east half,
# so that both ends of the chain lie at the south edge
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# Keeps each clock domain together, so a chain changes clock at most once
# per domain it holds
proc domain_order {flops} {
  set domains {}
  foreach flop $flops {
    set domain [lindex $flop 3]
    if {$domain ni $domains} {
      lappend domains $domain
    }
  }
  set ordered {}
  foreach domain $domains {
    foreach flop $flops {
      if {[lindex $flop 3] eq $domain} {
        lappend ordered $flop
      }
    }
  }
  return $ordered
}

# Chain and position of the member named name, or an empty list
proc find_member {chains name} {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set position 0
    foreach member [lindex $chains $chain] {
      if {[[lindex $member 0] getName] eq $name} {
        return [list $chain $position]
      }
      incr position
    }
  }
  return {}
}

# The first stage of a reset synchronizer may feed its second stage and
# nothing else. In a chain it therefore stands right before that stage, whose
# scan input then takes the net of its data input, so the chain adds no load.
# Where the two stages fell into different chains, the first stage trades
# places with the flop before the second stage, which keeps the chains'
# lengths.
proc place_first_stages {chains} {
  set names {}
  foreach members $chains {
    foreach member $members {
      set name [[lindex $member 0] getName]
      if {[string match $::sync_first_stage $name]} {
        lappend names $name
      }
    }
  }
  foreach name $names {
    set second [string map {stage1 stage2} $name]
    set where [find_member $chains $second]
    if {$where eq ""} {
      error "scan: no second stage $second for $name"
    }
    lassign [find_member $chains $name] chain position
    set member [lindex $chains $chain $position]
    set second_chain [lindex $where 0]
    if {$chain == $second_chain} {
      set members [lreplace [lindex $chains $chain] $position $position]
      lset chains $chain $members
    } else {
      # The flop before the second stage, or after it if it leads its chain
      set other_position [expr {max([lindex $where 1] - 1, 0)}]
      if {$other_position == [lindex $where 1]} {
        set other_position 1
      }
      set other [lindex $chains $second_chain $other_position]
      lset chains $chain $position $other
      set members [lreplace [lindex $chains $second_chain] $other_position $other_position]
      lset chains $second_chain $members
    }
    lassign [find_member $chains $second] second_chain second_position
    set members [linsert [lindex $chains $second_chain] $second_position $member]
    lset chains $second_chain $members
  }
  return $chains
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set lockup [[ord::get_db] findMaster $::lockup_master]
  set count $::scan_chain_count

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan: [$inst getName] is stitched already"
    }
    lassign [inst_centre $inst] x y
    lappend flops [list $inst $x $y [clock_root [signal_net $inst CLK]]]
  }
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total scan flops for $count chains"
  }

  # Strips of equal count by x, west to east
  set by_x [lsort -integer -index 1 $flops]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    lappend chains [domain_order [strip_order [lrange $by_x $start [expr {$start + $size - 1}]]]]
    incr start $size
  }

  set chains [place_first_stages $chains]

  set report [open $::report_dir/scan_chains.rpt w]
  puts $report [format "%-6s %6s %8s  %-24s %s" chain flops lockups domains "first / last"]
  set lockup_total 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lindex $chains $chain]

    set net [port_net $block "$::scan_in_port\[$chain\]"]
    set previous ""
    set lockups 0
    set domains {}
    foreach member $members {
      lassign $member inst x y domain
      if {$domain ni $domains} {
        lappend domains $domain
      }
      if {$previous ne "" && [lindex $previous 3] ne $domain} {
        # Lockup latch on the launching clock, open while it is low
        set source [lindex $previous 0]
        set latch_name "scan_lockup_${chain}_[incr lockups]"
        set latch [odb::dbInst_create $block $lockup $latch_name]
        [$latch findITerm CLK] connect [signal_net $source CLK]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "${latch_name}_q"]
        [$latch findITerm Q] connect $net
        $latch setLocation [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]
        $latch setPlacementStatus PLACED
      }
      [$inst findITerm SI] connect $net
      set net [signal_net $inst QN]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
      set previous $member
    }

    set out_port [$block findBTerm "$::scan_out_port\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_dead_drivers $old_net
    }
    $out_port connect $net

    incr lockup_total $lockups
    puts $report [format "%-6d %6d %8d  %-24s %s / %s" $chain [llength $members] $lockups \
      [join $domains ,] [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  }
  close $report
  puts "scan: $total flops in $count chains, $lockup_total lockup latches"
}

# ============================================================================
# Chain order behind the clock tree
# ============================================================================

# Single-input cells that repair may have put on a scan path
proc scan_path_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Next member of a chain: the flop whose scan input or the lockup latch whose
# data input the net reaches, through buffers and inverters
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [[$inst getMaster] getName] eq $::lockup_master)} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_path_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_successor [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Removes buffers and inverters left driving nothing, back from the net
proc remove_dead_path_cells {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    if {![scan_path_cell $driver]} {
      return
    }
    set input [signal_net $driver A]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc clock_net_name {inst} {
  set net [signal_net $inst CLK]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Each chain keeps its flops, its first and its last, and takes the others in
# groups by the net at their clock pins, in the order in which the groups first
# appear. A shift between two flops of one leaf has almost no skew, so such
# links need no hold buffers, where most links between two leaves need one or
# more. A synchronizer's first stage stays right before its second stage.
proc order_chains_by_leaf {} {
  set block [ord::get_db_block]
  set lockup [[ord::get_db] findMaster $::lockup_master]
  set links_before 0
  set links_after 0
  set lockup_total 0

  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    # Present order, from the scan input
    set net [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
    set flops {}
    set latches {}
    while 1 {
      set inst [scan_successor $net]
      if {$inst eq ""} {
        break
      }
      if {[[$inst getMaster] getName] eq $::lockup_master} {
        lappend latches $inst
        set net [signal_net $inst Q]
      } else {
        lappend flops $inst
        set net [signal_net $inst QN]
      }
      if {[llength $flops] > 100000} {
        error "scan: chain $chain does not end"
      }
    }
    if {[llength $flops] < 3} {
      error "scan: chain $chain has [llength $flops] flops"
    }

    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[clock_net_name [lindex $flops $index]] ne [clock_net_name [lindex $flops [expr {$index - 1}]]]} {
        incr links_before
      }
    }

    # New order, in units of one flop or of a first stage and its second
    # stage; the units that hold the first and the last flop stay at the ends
    set partner [dict create]
    foreach inst $flops {
      set name [$inst getName]
      if {[string match $::sync_first_stage $name]} {
        dict set partner [string map {stage1 stage2} $name] $inst
      }
    }
    set units {}
    foreach inst $flops {
      set name [$inst getName]
      if {[string match $::sync_first_stage $name]} {
        continue
      }
      if {[dict exists $partner $name]} {
        lappend units [list [dict get $partner $name] $inst]
      } else {
        lappend units [list $inst]
      }
    }
    set head [lindex $units 0]
    set tail [lindex $units end]
    if {[lindex $head 0] ne [lindex $flops 0] || [lindex $tail end] ne [lindex $flops end]} {
      error "scan: chain $chain does not start and end on whole units"
    }
    set groups [dict create]
    foreach unit [lrange $units 1 end-1] {
      dict lappend groups [clock_net_name [lindex $unit end]] $unit
    }
    set order $head
    dict for {clock members} $groups {
      foreach unit $members {
        lappend order {*}$unit
      }
    }
    lappend order {*}$tail
    if {[llength $order] != [llength $flops]} {
      error "scan: chain $chain reordered to [llength $order] of [llength $flops] flops"
    }
    set first [lindex $order 0]

    # Old links off: scan inputs behind the first flop, and the lockup latches
    set old_nets {}
    foreach inst [lrange $flops 1 end] {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
      }
      $iterm disconnect
    }
    foreach latch $latches {
      set q_net [signal_net $latch Q]
      odb::dbInst_destroy $latch
      if {$q_net ne "NULL"} {
        lappend old_nets [$q_net getName]
      }
    }

    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        remove_dead_path_cells $net
      }
    }

    # New links, with a lockup latch where the clock domain changes
    set lockups 0
    set previous $first
    foreach inst [lrange $order 1 end] {
      set net [signal_net $previous QN]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$previous getName]_scan_qn"]
        [$previous findITerm QN] connect $net
      }
      if {[clock_root [signal_net $previous CLK]] ne [clock_root [signal_net $inst CLK]]} {
        set latch_name "scan_lockup_${chain}_[incr lockups]"
        set latch [odb::dbInst_create $block $lockup $latch_name]
        [$latch findITerm CLK] connect [signal_net $previous CLK]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "${latch_name}_q"]
        [$latch findITerm Q] connect $net
        # The tree is built, so the latch joins the launching flop's leaf net
        # as it stands. Placed beside that flop, it adds no long branch to the
        # leaf: halfway to the next flop, one was 113 um from its leaf buffer
        # and broke the clock slew limit (run r19).
        lassign [inst_centre $previous] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
      }
      [$inst findITerm SI] connect $net
      if {[clock_net_name $inst] ne [clock_net_name $previous]} {
        incr links_after
      }
      set previous $inst
    }
    incr lockup_total $lockups
  }
  puts "scan: chains ordered by clock leaf, $links_before links between two clock nets before, $links_after after, $lockup_total lockup latches"
}
