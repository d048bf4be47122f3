# ----------------------------------------------------------------------------
# cts.tcl   Clock trees and post-tree repair of geneve_decap
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

set_thread_count $thread_count

read_physical_libraries
read_corner_libraries
read_db $build_dir/3_place.odb

read_mode_constraints
define_timing_scenes

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Clock tree
# ============================================================================

# The platform prices clock wires at the mean of all layers; the tree is
# built on M5, whose resistance is less than half of that
set_wire_rc -clock -layer $clock_estimate_layer

# Each SRAM is clocked through a clock gate of its own, which stops the
# macro's clock in cycles without an access. The gate follows the SRAM's tap
# and drives the macro pin, so its clock pin comes off the net, and the tree
# builder does not put the macros on a tree of their own. They are tapped
# from the register tree later.
proc sram_gate {inst} {
  foreach iterm [[[$inst findITerm $::sram_clock_pin] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match $::sram_gate_pattern [[$driver getMaster] getName]]} {
      return $driver
    }
  }
  error "cts: no clock gate drives [$inst getName]/$::sram_clock_pin"
}

set sram_insts {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_insts $inst
    set gate [sram_gate $inst]
    [$gate findITerm $sram_gate_input] disconnect
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    dict set sram_gates [$inst getName] $gate
  }
}

estimate_parasitics -placement

clock_tree_synthesis \
  -buf_list             $clock_buffers \
  -root_buf             $clock_root_buffer \
  -max_skew             $clock_max_skew \
  -max_slew             $clock_max_slew \
  -max_sink_slew        $clock_max_sink_slew \
  -sink_clustering_size $clock_sink_cluster \
  -apply_ndr            none

# Port budgets count from the register nearest the mean arrival of the built
# tree. It is chosen when the constraints are read, so they are read again
# whenever the wires are estimated anew. Chosen on unestimated wires, it
# arrived 29 ps late, and hold into the input ports was repaired short
# (run r12).
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode_constraints

# ============================================================================
# SRAM clock taps
# ============================================================================

# Midpoint of the early and late rising arrival at a pin, in ps
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [to_um $x] [to_um $y]]
}

# A tap may hang only on the free core_clk tree: a net reached from the
# core_clk port through buffers and inverters alone, never through a clock gate
proc free_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Tree buffers of a clock near the SRAM clock pins, with the arrival at
# their inputs
proc tree_buffers {clock scene} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set input [$inst findITerm A]
    lassign [iterm_location $input] x y
    set near 0
    foreach {pin_x pin_y} $::sram_pin_locations {
      if {abs($x - $pin_x) + abs($y - $pin_y) <= $::sram_tap_reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set net [$input getNet]
    set pin [get_pins -quiet [$inst getName]/A]
    if {$net eq "NULL" || $pin eq "" || ![sta::is_clock $pin] || ![free_clock_net $net]} {
      continue
    }
    set arrival [clock_arrival $pin $clock $scene]
    if {$arrival ne ""} {
      lappend found [list $inst $net $arrival [list $x $y]]
    }
  }
  return $found
}

set sram_pin_locations {}
foreach inst $sram_insts {
  lappend sram_pin_locations {*}[iterm_location [$inst findITerm $sram_clock_pin]]
}

# Each SRAM gets a buffer of its own, standing beside a tree buffer nearby and
# fed from that buffer's input net, with the SRAM's gate beside it. Nets are
# ranked by their arrival plus a rough delay of the tap, gate and wire, and
# the first few are tried in turn until the SRAM pin lands within the
# tolerance of its aim.
set tap_master   [[ord::get_db] findMaster $sram_tap_buffer]
set leaf_arrival [mean_clock_arrival $clock_reference func_slow]
set tap_target   [expr {$leaf_arrival - $sram_tap_lead}]
set candidates   [tree_buffers $clock_reference func_slow]

proc sram_lead {name} {
  set arrival [clock_arrival [get_pins $name/$::sram_clock_pin] $::clock_reference func_slow]
  return [expr {$::leaf_arrival - $arrival}]
}

# A tap stands beside a tree buffer, so that the tree's own net gains a pin
# and no wire. A pin too far from every early net gets a repeater on the
# tap's own net instead. A tap moved out towards the pin loaded the trunk
# with its stub and made every register later (run r15).
proc set_repeater {name share master} {
  global block taps repeaters
  set tap      [dict get $::sram_gates $name]
  set tap_net  [[$tap findITerm $::sram_gate_output] getNet]
  set sram_pin [[$block findInst $name] findITerm $::sram_clock_pin]
  if {$share eq ""} {
    if {[dict exists $repeaters $name]} {
      set repeater [dict get $repeaters $name]
      set far_net  [[$repeater findITerm Y] getNet]
      $sram_pin disconnect
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $far_net
      $sram_pin connect $tap_net
      dict unset repeaters $name
    }
    return
  }
  if {![dict exists $repeaters $name]} {
    set stem [string range [$tap_net getName] [string length sram_clock_] end]
    set far_net [odb::dbNet_create $block sram_clock_far_$stem]
    $far_net setSigType CLOCK
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clock_repeater_$stem]
    $sram_pin disconnect
    [$repeater findITerm A] connect $tap_net
    [$repeater findITerm Y] connect $far_net
    $sram_pin connect $far_net
    global_connect
    dict set repeaters $name $repeater
  }
  set repeater [dict get $repeaters $name]
  $repeater swapMaster [[ord::get_db] findMaster $master]
  lassign [iterm_location [$tap findITerm $::sram_gate_output]] tap_x tap_y
  lassign [iterm_location $sram_pin] pin_x pin_y
  $repeater setLocation [expr {round(($tap_x + $share * ($pin_x - $tap_x)) * $::dbu)}] \
    [expr {round(($tap_y + $share * ($pin_y - $tap_y)) * $::dbu)}]
  $repeater setPlacementStatus PLACED
}

proc place_tap {name master net x y share} {
  set tap [dict get $::taps $name]
  $tap swapMaster [[ord::get_db] findMaster $master]
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $tap setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $tap setPlacementStatus PLACED
  set gate [dict get $::sram_gates $name]
  $gate setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $gate setPlacementStatus PLACED
  set_repeater $name $share $master
  detailed_placement
  estimate_parasitics -placement
  return [sram_lead $name]
}

# The taps' pins slow the tree nets that they hang on, and every register
# behind those nets with them. The nets' drivers are raised to the root
# buffer's size, which takes that delay back (run r15), and a second pass
# then mends the taps whose lead moved.
proc strengthen_tap_drivers {} {
  set root_master [[ord::get_db] findMaster $::clock_root_buffer]
  foreach tap [dict values $::taps] {
    foreach iterm [[[$tap findITerm A] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in $::clock_buffers} {
        $driver swapMaster $root_master
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

set taps      {}
set repeaters {}
for {set pass 1} {$pass <= 2} {incr pass} {
  if {$pass == 2} {
    strengthen_tap_drivers
  }
  foreach inst $sram_insts {
    set name [$inst getName]
    if {[dict exists $taps $name] && abs([sram_lead $name] - $sram_tap_lead) <= $sram_tap_tolerance} {
      continue
    }
    set clock_iterm [$inst findITerm $sram_clock_pin]
    lassign [iterm_location $clock_iterm] pin_x pin_y

    set ranked {}
    foreach candidate $candidates {
      lassign $candidate buffer net arrival location
      lassign $location x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $sram_tap_reach} {
        continue
      }
      set guess [expr {abs($arrival + $sram_tap_delay + $sram_gate_delay + $sram_tap_wire_delay * $distance - $tap_target)}]
      lappend ranked [list $guess $net $x $y]
    }
    if {![llength $ranked]} {
      error "cts: no tree net within $sram_tap_reach um of $name"
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_tap_tries - 1}]]

    if {![dict exists $taps $name]} {
      regsub -all {[^A-Za-z0-9_]} $name _ stem
      set tap_net [odb::dbNet_create $block sram_clock_$stem]
      $tap_net setSigType CLOCK
      set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$stem]
      [$tap findITerm Y] connect $tap_net
      set gate [dict get $sram_gates $name]
      [$gate findITerm $sram_gate_input] connect $tap_net
      set gated_net [[$gate findITerm $sram_gate_output] getNet]
      $gated_net rename sram_clock_gated_$stem
      $gated_net setSigType CLOCK
      global_connect
      dict set taps $name $tap
    }

    set best ""
    set best_miss 1e9
    set best_lead 0.0
    foreach entry $ranked {
      lassign $entry guess net x y
      set lead [place_tap $name $sram_tap_buffer $net $x $y ""]
      set miss [expr {abs($lead - $sram_tap_lead)}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best_lead $lead
        set best [list $sram_tap_buffer $net $x $y ""]
      }
      if {$miss <= $sram_tap_tolerance} {
        break
      }
    }

    if {$best_lead < $sram_tap_lead - $sram_tap_tolerance} {
      foreach entry $ranked {
        lassign $entry guess net x y
        foreach master_name $sram_tap_far_buffers {
          foreach share $sram_tap_far_shares {
            set lead [place_tap $name $master_name $net $x $y $share]
            set miss [expr {abs($lead - $sram_tap_lead)}]
            if {$miss < $best_miss} {
              set best_miss $miss
              set best_lead $lead
              set best [list $master_name $net $x $y $share]
            }
          }
        }
      }
    }
    lassign $best best_master best_net best_x best_y best_share
    set best_lead [place_tap $name $best_master $best_net $best_x $best_y $best_share]
    set how [expr {$best_share eq "" ? "" : " and a repeater"}]
    puts [format "cts: %s tapped with %s%s, %.1f ps ahead of the registers" $name $best_master $how $best_lead]
  }
}

set leaf_arrival [mean_clock_arrival $clock_reference func_slow]
set tap_report [open $report_dir/cts_sram_taps.rpt w]
puts $tap_report [format "%-64s %10s %10s" SRAM "arrival" "lead"]
foreach inst $sram_insts {
  set arrival [clock_arrival [get_pins [$inst getName]/$sram_clock_pin] $clock_reference func_slow]
  puts $tap_report [format "%-64s %10.1f %10.1f" [$inst getName] $arrival [expr {$leaf_arrival - $arrival}]]
}
puts $tap_report [format "%-64s %10.1f" "register leaves, mean" $leaf_arrival]
close $tap_report
puts [exec cat $report_dir/cts_sram_taps.rpt]

# ============================================================================
# cfg_clk balance
# ============================================================================

# The cfg_clk tree is small and early. Buffers at its root delay every leaf
# alike. Extraction reads that tree later against core_clk than this
# estimate, by clock_extract_lag, so the chain aims that much below
# core_clk. The buffers step past the aim in coarse steps, and then try the
# other sizes, each faster than the chain's own in run r15, until the aim is
# met to within a few ps.
proc balance_error {} {
  set reference [mean_clock_arrival $::clock_reference func_slow]
  set follower  [mean_clock_arrival $::clock_follower func_slow]
  puts [format "clock balance: %s %.1f ps, %s %.1f ps" $::clock_reference $reference $::clock_follower $follower]
  return [expr {$follower + $::clock_extract_lag - $reference}]
}

set root_net    [[$block findBTerm $clock_follower] getNet]
set error       [balance_error]
set delay_count 0
while {$error < 0 && $delay_count < 20} {
  lassign [iterm_location [lindex [$root_net getITerms] 0]] x y
  insert_buffer -net [$root_net getName] -buffer_cell $clock_delay_buffer \
    -buffer_name ${clock_follower}_delay -net_name ${clock_follower}_delay \
    -location [list $x $y]
  incr delay_count
  detailed_placement
  estimate_parasitics -placement
  set error [balance_error]
}

set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match ${clock_follower}_delay* [$inst getName]]} {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  if {abs($error) <= $clock_trim_tolerance} {
    break
  }
  set best_master [[$inst getMaster] getName]
  set best_error  $error
  foreach master_name $clock_trim_buffers {
    if {$master_name eq [[$inst getMaster] getName]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    detailed_placement
    estimate_parasitics -placement
    set trial [balance_error]
    if {abs($trial) < abs($best_error)} {
      set best_master $master_name
      set best_error  $trial
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_master]
  detailed_placement
  estimate_parasitics -placement
  set error [balance_error]
}
puts [format "clock balance: %d delay buffers, %.1f ps from the aim" [llength $delay_buffers] $error]

# ============================================================================
# Scan chain order
# ============================================================================

# The chains were stitched at placement, before the tree existed. Ordered
# by clock leaf, most links share a leaf and need no hold buffer (run r13).
order_chains_by_leaf
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_limits

# Setup and hold are repaired on a trial global route, on which the clock
# nets read otherwise than on the placement estimate. Most repairs are then
# in place before the routing stage, whose own repairs no longer put back the
# overflow that its first route cleared (runs r13 and r14).
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
read_mode_constraints
repair_timing -setup -setup_margin 0

# Hold misses by kind of path, to tell the buffers apart
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
  -filter "direction == input"]
set hold_kinds [list \
  "from input ports" [list -from [all_inputs]] \
  "into SRAM inputs" [list -to $sram_inputs] \
  "all"              {}]
set hold_report [open $report_dir/cts_hold_misses.rpt w]
puts $hold_report [format "%-20s %10s" "paths" "ends at FF"]
foreach {label filter} $hold_kinds {
  with_output_to_variable text [list report_checks -path_delay min -scenes func_fast -format end \
    -group_path_count 100000 -slack_max $hold_margin {*}$filter]
  puts $hold_report [format "%-20s %10d" $label [regexp -all -line {\((VIOLATED|MET)\)\s*$} $text]]
}
close $hold_report
puts [exec cat $report_dir/cts_hold_misses.rpt]

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [rsz::hold_buffer_count]
puts "hold buffers: $hold_buffers ([expr {[llength [$block getInsts]] - $cells_before}] cells added)"

# The trial route's congestion markers go, so that the routing stage reports
# only its own
set trial_markers [$block findMarkerCategory "Global route"]
if {$trial_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $trial_markers
}

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
read_mode_constraints
report_stage_timing cts
report_cts -out_file $report_dir/cts_tree.rpt

write_stage 4_cts
