# ----------------------------------------------------------------------------
# clock_report.tcl   Insertion delay, port skew and hold buffers
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set stage [setting_from_env LAYOUT_STAGE 6_final]

set_thread_count $thread_count

# ============================================================================
# Design and timing
# ============================================================================

set report_corners {
  ss  SS
  tt  TT
  ff  FF
}

read_physical_libraries
set library_files {}
foreach {corner lib_corner} $report_corners {
  foreach file [liberty_files $lib_corner] {
    if {$file ni $library_files} {
      lappend library_files $file
      read_liberty $file
    }
  }
}
read_db $build_dir/$stage.odb

set ::clock_tree_built 1
read_sdc -mode func $sdc_file
foreach {corner lib_corner} $report_corners {
  define_scene func_$corner -mode func -liberty [liberty_files $lib_corner]
}
set_scene func_ss

source $platform_dir/setRC.tcl
if {[design_is_routed]} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ============================================================================
# Arrivals
# ============================================================================

# Midpoint of the early and late rising arrival at a pin, in ps
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Register clock pins of a clock, without macros and clock gates
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set clocks {core_clk cfg_clk}
foreach clock $clocks {
  dict set register_pins $clock [register_pins $clock]
  foreach {corner lib_corner} $report_corners {
    set arrivals {}
    foreach pin [dict get $register_pins $clock] {
      set arrival [clock_arrival $pin $clock func_$corner]
      if {$arrival ne ""} {
        dict set arrivals [get_full_name $pin] $arrival
      }
    }
    dict set register_arrivals $clock $corner $arrivals
  }
}

# Registers that a timed port reaches or that reach a timed port; clocks,
# resets and the scan enable carry no port budget
set untimed_ports {core_clk cfg_clk core_rst_n cfg_rst_n scan_en}
set timed_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $untimed_ports} {
    lappend timed_inputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $timed_inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

# ============================================================================
# Report
# ============================================================================

set file [open $report_dir/clock.rpt w]
puts $file "Clock trees of $design_name at $stage, parasitics $parasitics"
puts $file ""

puts $file "Insertion delay at register clock pins (ps)"
puts $file [format "  %-10s %-4s %8s %8s %8s %8s %8s" clock corner registers min mean max skew]
foreach clock $clocks {
  foreach {corner lib_corner} $report_corners {
    set values [dict values [dict get $register_arrivals $clock $corner]]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $file [format "  %-10s %-4s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
      $low [mean $values] $high [expr {$high - $low}]]
  }
}
puts $file ""

puts $file "Balance of the mean arrivals (ps)"
foreach {corner lib_corner} $report_corners {
  set core_mean [mean [dict values [dict get $register_arrivals core_clk $corner]]]
  set cfg_mean  [mean [dict values [dict get $register_arrivals cfg_clk $corner]]]
  puts $file [format "  %-4s cfg_clk - core_clk %8.1f" $corner [expr {$cfg_mean - $core_mean}]]
}
puts $file ""

puts $file "Port registers, largest distance from the clock's mean arrival (ps)"
puts $file [format "  %-10s %-4s %8s %8s %8s  %s" clock corner registers distance limit register]
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set limit  [expr {min(0.05 * $period, 30.0)}]
  foreach {corner lib_corner} $report_corners {
    set arrivals [dict get $register_arrivals $clock $corner]
    set average  [mean [dict values $arrivals]]
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin arrival} $arrivals {
      regsub {/[^/]*$} $pin "" cell
      if {![dict exists $port_registers $cell]} {
        continue
      }
      incr count
      if {abs($arrival - $average) > $worst} {
        set worst [expr {abs($arrival - $average)}]
        set worst_pin $pin
      }
    }
    puts $file [format "  %-10s %-4s %8d %8.1f %8.1f  %s" $clock $corner $count $worst $limit $worst_pin]
  }
}
puts $file ""

puts $file "SRAM clock pins ahead of the core_clk register mean at ss (ps)"
set core_mean [mean [dict values [dict get $register_arrivals core_clk ss]]]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $cell]
  set arrival [clock_arrival [get_pins $name/$sram_clock_pin] core_clk func_ss]
  puts $file [format "  %-64s %8.1f" $name [expr {$core_mean - $arrival}]]
}
puts $file ""

# Hold repair names its buffers holdN
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
  }
}
puts $file "Hold buffers"
puts $file [format "  %-30s %8d" "cells named holdN" $hold_count]
close $file

puts [exec cat $report_dir/clock.rpt]

# ============================================================================
# Verdict
# ============================================================================

# The specification's clock targets: insertion delay at SS, the balance of
# cfg_clk to core_clk at every corner, registers on port paths within the
# smaller of 5% of the period and 30 ps of their clock's mean. The environment
# can tighten a limit. The slew at clock pins is left to the sign-off
# command's clock check.
set insertion_limit [setting_from_env CLOCK_INSERTION_LIMIT 350.0]
set balance_limit   [setting_from_env CLOCK_BALANCE_LIMIT $clock_balance_limit]

set misses 0
proc verdict {ok text} {
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "MISS  $text"
    incr ::misses
  }
}

# A routed stage with a net left unrouted falls back to placement estimates,
# which are not sign-off figures
verdict [expr {$parasitics eq "extracted" || ![string match {[56]_*} $stage]}] \
  "parasitics $parasitics at $stage"

set core_ss [dict values [dict get $register_arrivals core_clk ss]]
set cfg_ss  [dict values [dict get $register_arrivals cfg_clk ss]]
set insertion [tcl::mathfunc::max {*}$core_ss {*}$cfg_ss]
verdict [expr {$insertion <= $insertion_limit}] \
  [format "insertion delay at SS %.1f ps, at most %.1f" $insertion $insertion_limit]

foreach {corner lib_corner} $report_corners {
  set core_mean [mean [dict values [dict get $register_arrivals core_clk $corner]]]
  set cfg_mean  [mean [dict values [dict get $register_arrivals cfg_clk $corner]]]
  set balance [expr {$cfg_mean - $core_mean}]
  verdict [expr {abs($balance) <= $balance_limit}] \
    [format "cfg_clk to core_clk at %s %.1f ps, within %.1f" $corner $balance $balance_limit]
}

foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set limit  [expr {min(0.05 * $period, 30.0)}]
  foreach {corner lib_corner} $report_corners {
    set arrivals [dict get $register_arrivals $clock $corner]
    set average  [mean [dict values $arrivals]]
    set worst 0.0
    dict for {pin arrival} $arrivals {
      regsub {/[^/]*$} $pin "" cell
      if {[dict exists $port_registers $cell]} {
        set worst [expr {max($worst, abs($arrival - $average))}]
      }
    }
    verdict [expr {$worst <= $limit}] \
      [format "%s port registers at %s within %.1f ps of the mean, limit %.1f" $clock $corner $worst $limit]
  }
}

# Each SRAM clock pin is tapped ahead of the register leaves, so that the
# tree rather than hold buffers covers the SRAM inputs' hold
set core_mean [mean $core_ss]
set earliest_lead ""
set latest_sram ""
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $cell]
  set lead [expr {$core_mean - [clock_arrival [get_pins $name/$sram_clock_pin] core_clk func_ss]}]
  if {$earliest_lead eq "" || $lead < $earliest_lead} {
    set earliest_lead $lead
    set latest_sram $name
  }
}
verdict [expr {$earliest_lead ne "" && $earliest_lead >= 0.0}] \
  [format "SRAM clock pins ahead of the register mean at SS by at least %.1f ps (%s)" \
    [expr {$earliest_lead eq "" ? 0.0 : $earliest_lead}] $latest_sram]

if {$misses > 0} {
  puts "clock_report: $misses misses at $stage"
  exit 1
}
puts "clock_report: all clock targets met at $stage"
