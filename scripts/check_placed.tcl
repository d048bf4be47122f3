# ----------------------------------------------------------------------------
# check_placed.tcl   Constraint, macro and supply gate on a placed DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env CHECK_DEF $build_dir/3_place.def]
set sdc_list [setting_from_env CHECK_SDC "$project_dir/constraints/func.sdc $project_dir/constraints/shift.sdc"]

read_physical_libraries
read_libraries SS
read_def $def_file

set block  [ord::get_db_block]
set misses 0

proc miss {text} {
  puts "MISS  $text"
  incr ::misses
}

# ============================================================================
# Constraints by mode
# ============================================================================

# Unmatched names are warnings of the timer; the wrapper fails on them in the log.
# Endpoints are judged in func only: in shift the clock gates hold SE at 1, and
# the timer then passes no clock edge through them, so every gated register
# would read as unconstrained.
foreach sdc $sdc_list {
  set mode [file rootname [file tail $sdc]]
  puts "mode $mode"
  read_sdc $sdc
  if {$mode ne "func"} {
    continue
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set findings [split [string trim [sta::redirect_string_end]] "\n"]

  # An endpoint that only a set_max_delay bounds is listed too; keep it when a
  # path to it is checked
  foreach line $findings {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    sta::redirect_string_begin
    report_checks -to [get_pins -quiet $name] -format end
    set report [sta::redirect_string_end]
    if {[string first "max_delay" $report] < 0 && [string first "(MET)" $report] < 0 && [string first "(VIOLATED)" $report] < 0} {
      miss "unconstrained endpoint $name"
    }
  }
  foreach line $findings {
    if {[string match "Warning:*" $line] && ![string match "*unconstrained endpoints*" $line]} {
      miss "check_setup: $line"
    }
  }
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    miss "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro [$inst getName] lies outside the core"
  }
}

if {[catch {check_placement} message]} {
  miss "check_placement: $message"
}

# ============================================================================
# Supplies
# ============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        miss "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  miss "$unconnected supply pins unconnected in all"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    miss "grid $net: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts "check_placed: $misses misses"
if {$misses > 0} {
  exit 1
}
