# ----------------------------------------------------------------------------
# hold_paths.tcl   Hold buffers by kind of path and cause
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set started [clock seconds]
set signoff_dir [setting_from_env SIGNOFF_DIR $project_dir/build/signoff/$design_name]
set output_file [setting_from_env HOLD_PATHS_REPORT $report_dir/hold_paths.rpt]
set corner      [setting_from_env HOLD_CORNER FF]

set_thread_count $thread_count

# ============================================================================
# Design and timing
# ============================================================================

suppress_message STA 1212
read_libraries $corner
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/$corner.spef

set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $sdc_file
set_operating_conditions -analysis_type on_chip_variation

# The port budgets asked for arrivals while the constraints were read, and the
# timer keeps the nets it reduced then, so the output loads would not reach
# them. The parasitics are read again behind the constraints.
read_spef $signoff_dir/parasitics/$corner.spef

set loaded [clock seconds]

# ============================================================================
# Hold buffers and their chains
# ============================================================================

proc is_hold_buffer {name} {
  return [regexp {^hold\d+$} $name]
}

set hold_cells [get_cells -quiet hold*]
set hold_names {}
set chain_parent [dict create]
set load_pins {}
set load_ports {}
foreach cell $hold_cells {
  set name [get_full_name $cell]
  if {![is_hold_buffer $name]} {
    continue
  }
  lappend hold_names $name
  set parent ""
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set driver [get_pins -quiet -of_objects $input_net -filter "direction == output"]
  if {$driver ne "" && [is_hold_buffer [get_full_name [$driver instance]]]} {
    set parent [get_full_name [$driver instance]]
  }
  dict set chain_parent $name $parent

  set output_net [get_nets -of_objects [get_pins $name/Y]]
  foreach pin [get_pins -quiet -of_objects $output_net -filter "direction == input"] {
    if {![is_hold_buffer [get_full_name [$pin instance]]]} {
      lappend load_pins $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $output_net] {
    lappend load_ports $port
  }
}

proc chain_root {name} {
  while {[dict get $::chain_parent $name] ne ""} {
    set name [dict get $::chain_parent $name]
  }
  return $name
}

# A load on a register, clock gate, latch or SRAM is a timing end itself.
# Any other load is followed to the end of the worst hold path through it.
set end_pins $load_ports
set through_pins {}
foreach pin $load_pins {
  set master [get_property [$pin instance] ref_name]
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG|fakeram)} $master]} {
    lappend end_pins $pin
  } else {
    lappend through_pins $pin
  }
}

# ============================================================================
# Hold paths
# ============================================================================

# Fields of each path of a report_checks text, in ps
proc parse_paths {text} {
  set paths {}
  foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    regexp {^(\S+)\s*\(([^)]*)\)} $block -> start start_kind
    set path [dict create start $start start_kind $start_kind pins {} section launch]
    foreach line [split $block \n] {
      set section [dict get $path section]
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay time]} {
        dict set path ${section}_arrival $time
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> delay]} {
        dict set path uncertainty $delay
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay]} {
        dict set path crpr $delay
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(library hold time|output external delay)} $line -> delay]} {
        dict set path requirement $delay
      } elseif {$section eq "launch" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin cell]} {
        dict lappend path pins [list $pin $time $cell]
      } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time] && $section eq "launch"} {
        dict set path arrival $time
        dict set path section capture
      } elseif {[regexp {^\s*(-?[\d.]+)\s+data required time} $line -> time] && ![dict exists $path required]} {
        dict set path required $time
      } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> time]} {
        dict set path slack $time
      }
    }
    foreach key {launch_arrival capture_arrival arrival required slack requirement} {
      if {![dict exists $path $key]} {
        error "hold_paths: no $key in the path from $start"
      }
    }
    foreach key {uncertainty crpr} {
      if {![dict exists $path $key]} {
        dict set path $key 0.0
      }
    }
    dict set path end [lindex [dict get $path pins] end 0]
    dict set path end_cell [lindex [dict get $path pins] end 2]

    # Hold buffers on the path and the delay of each run of them
    set buffers {}
    set chain_delay 0.0
    set run_start ""
    set previous_time ""
    foreach entry [dict get $path pins] {
      lassign $entry pin time cell
      set instance [file dirname $pin]
      if {[is_hold_buffer $instance]} {
        if {$run_start eq ""} {
          set run_start $time
        }
        if {[file tail $pin] eq "Y"} {
          lappend buffers $instance
          set previous_time $time
        }
      } elseif {$run_start ne ""} {
        set chain_delay [expr {$chain_delay + $previous_time - $run_start}]
        set run_start ""
      }
    }
    dict set path buffers $buffers
    dict set path chain_delay $chain_delay
    dict set path path_delay [expr {[dict get $path arrival] - [dict get $path launch_arrival]}]

    # The delay that a chain must give is the skew, less the pessimism
    # removed, plus the uncertainty and the hold time, less the path's own
    # delay. Skew holds the offset of the clock edges, which is nonzero only
    # where a latch or the other clock launches.
    dict set path skew [expr {[dict get $path capture_arrival] - [dict get $path launch_arrival]}]
    dict set path bare_delay [expr {[dict get $path path_delay] - $chain_delay}]
    dict set path need [expr {[dict get $path skew] + [dict get $path crpr] + [dict get $path uncertainty] \
      + [dict get $path requirement] - [dict get $path bare_delay]}]
    lappend paths $path
  }
  return $paths
}

# In shift the scan select holds the functional logic, so a load of a
# buffer may lie on no timed path there
set paths {}
set untimed_loads 0
if {[llength $end_pins]} {
  with_output_to_variable text [list report_checks -path_delay min -to $end_pins \
    -group_path_count 1000000 -endpoint_path_count 1 -fields {input_pin} -digits 3]
  set paths [parse_paths $text]
}
foreach pin $through_pins {
  with_output_to_variable text [list report_checks -path_delay min -through $pin \
    -group_path_count 1 -endpoint_path_count 1 -fields {input_pin} -digits 3]
  set found [lsort -real -index 1 [lmap path [parse_paths $text] {list $path [dict get $path slack]}]]
  if {![llength $found]} {
    incr untimed_loads
    continue
  }
  lappend paths [lindex $found 0 0]
}

# ============================================================================
# Kinds of path
# ============================================================================

# Names hold brackets, so pins are found by exact name and not by pattern
proc clock_net {instance} {
  set pin [sta::find_pin $instance/CLK]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  return [get_full_name [$pin net]]
}

# Same clock net or two leaves of the tree
proc leaf_note {path} {
  set launch [clock_net [dict get $path start]]
  set capture [clock_net [file dirname [dict get $path end]]]
  if {$launch ne "" && $launch eq $capture} {
    return ", one clock net"
  }
  return ", two clock nets"
}

proc path_kind {path} {
  set end [dict get $path end]
  set start [dict get $path start]
  set instance [file dirname $end]
  set master [dict get $path end_cell]
  if {$master eq "out"} {
    return "output port"
  }
  set pin_name [file tail $end]
  if {[string match fakeram* $master]} {
    return "SRAM input"
  }
  if {[string match scan_lockup_* $instance] || ($pin_name eq "SI" && [string match scan_lockup_* $start])} {
    return "lockup latch"
  }
  if {$pin_name eq "SI"} {
    return "scan link[leaf_note $path]"
  }
  if {$pin_name eq "D" || ($pin_name eq "ENA" && [string match ICG* $master])} {
    if {[string match "input port*" [dict get $path start_kind]]} {
      return "input port to register"
    }
    return "register to register[leaf_note $path]"
  }
  return "other ($master/$pin_name)"
}

# Worst path first, so that a buffer shared by several ends counts with the
# worst of them
set paths [lmap entry [lsort -real -index 1 [lmap path $paths {list $path [dict get $path slack]}]] {lindex $entry 0}]

set buffer_kind [dict create]
set end_seen [dict create]
set kind_ends [dict create]
set kind_chains [dict create]
set kind_depth [dict create]
set shared 0
foreach path $paths {
  set kind [path_kind $path]
  foreach buffer [dict get $path buffers] {
    if {![dict exists $buffer_kind $buffer]} {
      dict set buffer_kind $buffer $kind
      dict set kind_chains $kind [chain_root $buffer] 1
    } elseif {[dict get $buffer_kind $buffer] ne $kind} {
      incr shared
    }
  }
  set end [dict get $path end]
  if {[dict exists $end_seen $end]} {
    continue
  }
  dict set end_seen $end 1
  dict lappend kind_ends $kind $path
  dict lappend kind_depth $kind [llength [dict get $path buffers]]
}

set unreached 0
foreach name $hold_names {
  if {![dict exists $buffer_kind $name]} {
    incr unreached
  }
}

# ============================================================================
# Report
# ============================================================================

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set kinds [lsort [dict keys $kind_ends]]
set kind_buffers [dict create]
dict for {buffer kind} $buffer_kind {
  dict incr kind_buffers $kind
}

set report [open $output_file w]
puts $report [format "Hold buffers of %s" $signoff_dir]
puts $report [format "Timed at %s with extracted parasitics and %s" $corner [file tail $sdc_file]]
puts $report ""
puts $report [format "%-40s %8s %8s %10s %10s %8s %8s" "Kind of path" Buffers Chains Endpoints \
  "Met bare" "Mean" "Longest"]
puts $report [string repeat - 98]
set total_buffers 0
set total_chains 0
set total_ends 0
set total_met 0
foreach kind $kinds {
  set buffers [expr {[dict exists $kind_buffers $kind] ? [dict get $kind_buffers $kind] : 0}]
  set chains [expr {[dict exists $kind_chains $kind] ? [dict size [dict get $kind_chains $kind]] : 0}]
  set ends [llength [dict get $kind_ends $kind]]
  set met [llength [lsearch -all -inline -not [lmap path [dict get $kind_ends $kind] {expr {[dict get $path need] <= 0}}] 0]]
  lassign [statistics [dict get $kind_depth $kind]] mean_depth - max_depth
  puts $report [format "%-40s %8d %8d %10d %10d %8.2f %8d" $kind $buffers $chains $ends $met $mean_depth $max_depth]
  incr total_buffers $buffers
  incr total_chains $chains
  incr total_ends $ends
  incr total_met $met
}
puts $report [string repeat - 98]
puts $report [format "%-40s %8d %8d %10d %10d" "all kinds" $total_buffers $total_chains $total_ends $total_met]
puts $report [format "%-40s %8d" "hold buffers in the design" [llength $hold_names]]
puts $report [format "%-40s %8.1f ps" "worst hold slack in the design" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $report [format "%-40s %8d" "on no reported path" $unreached]
puts $report [format "%-40s %8d" "also on a path of another kind" $shared]
puts $report [format "%-40s %8d" "loads on no timed hold path" $untimed_loads]
puts $report ""
puts $report "Met bare counts the endpoints that meet hold without their chain. Mean and"
puts $report "Longest count the hold buffers in series on an endpoint's path."
puts $report ""

set figures {
  skew           "skew, capture less launch"
  crpr           "pessimism removed"
  uncertainty    "clock uncertainty"
  requirement    "library hold time"
  bare_delay     "path delay without chain"
  need           "delay the chain must give"
  chain_delay    "chain delay"
  slack          "slack"
}
puts $report "Cause of each kind, over its endpoints (ps)"
puts $report ""
puts $report [format "%-40s %-28s %9s %9s %9s" "Kind of path" "Figure" Mean Min Max]
puts $report [string repeat - 99]
foreach kind $kinds {
  set label $kind
  foreach {key title} $figures {
    set values [lmap path [dict get $kind_ends $kind] {dict get $path $key}]
    lassign [statistics $values] mean low high
    puts $report [format "%-40s %-28s %9.1f %9.1f %9.1f" $label $title $mean $low $high]
    set label ""
  }
}
puts $report [string repeat - 99]
puts $report ""
puts $report [format "loaded in %d s, paths in %d s, %d threads" \
  [expr {$loaded - $started}] [expr {[clock seconds] - $loaded}] $thread_count]
close $report
puts [exec cat $output_file]
