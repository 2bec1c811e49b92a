# ============================================================================
# worst_paths.tcl  Where the time goes on the worst paths
# ============================================================================

# Run from the project root, one mode and corner a session:
#   M2L_WORST_SIGNOFF=build/signoff/run13 M2L_WORST_MODE=func M2L_WORST_CORNER=SS \
#     openroad -no_splash -no_init -threads 1 -exit scripts/worst_paths.tcl
# The libraries are the ones that the sign-off run loaded for that mode and
# corner, read from its timing script. The database and parasitics default to
# that run's (layout/final.odb, parasitics/CORNER.spef); M2L_WORST_ODB and
# M2L_WORST_SPEF name others, such as a flow run's 6_final.odb and .spef.
# M2L_WORST_SETUP and M2L_WORST_HOLD give the number of paths (default 5),
# each to its own endpoint. M2L_WORST_FROM (pins or ports) narrows the
# search, and each pattern in M2L_WORST_TO is reported on its own. The exit
# status is 1 when an input is missing, no path is found, or a path cannot
# be split into the parts below.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "WORST_PATHS FAIL $message"
  exit 1
}

set signoff_dir [setting M2L_WORST_SIGNOFF ""]
set mode        [setting M2L_WORST_MODE func]
set corner      [setting M2L_WORST_CORNER SS]
set odb_file    [setting M2L_WORST_ODB "$signoff_dir/layout/final.odb"]
set spef_file   [setting M2L_WORST_SPEF "$signoff_dir/parasitics/$corner.spef"]
set sdc_file    "constraints/m2l_$mode.sdc"
set setup_count [setting M2L_WORST_SETUP 5]
set hold_count  [setting M2L_WORST_HOLD 5]
set from_pins   [setting M2L_WORST_FROM ""]
set to_pins     [setting M2L_WORST_TO ""]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {$signoff_dir eq ""} {
  give_up "M2L_WORST_SIGNOFF names no sign-off run"
}
set signoff_script "$signoff_dir/timing/$mode/$corner/sta.tcl"
foreach file [list $signoff_script $odb_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}

# Sign-off reads patched copies of the sequential libraries, so the list is
# taken from its own script rather than rebuilt here.
set handle [open $signoff_script]
set text [read $handle]
close $handle
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> library_words]} {
  give_up "$signoff_script holds no library list"
}
set libraries [lmap word $library_words { string trim $word \" }]
foreach library $libraries {
  if {![file exists $library]} {
    give_up "$library is missing"
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints as sign-off reads them
# ----------------------------------------------------------------------------
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file

proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}
read_parasitics $spef_file

set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_MODE $mode \
                        SIGNOFF_ROLE [expr {$corner eq "FF" ? "fast" : "slow"}]] {
  set ::$name $value
  set ::env($name) $value
}
source $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asks for clock arrivals before its loads are set, so the
# parasitics are read once more, as sign-off does.
read_parasitics $spef_file

# ----------------------------------------------------------------------------
# Path split
# ----------------------------------------------------------------------------
proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [$pin instance]
}

proc is_block {instance} {
  expr {$instance ne "" && [[[sta::sta_to_db_inst $instance] getMaster] isBlock]}
}

proc by_slack {a b} {
  expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}
}

# The clock pin whose clock-to-output arc drives the pin, or "".
proc launching_clock_pin {pin} {
  set found ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [$edge from_pin]
    }
  }
  $edges finish
  return $found
}

proc clock_arrival {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

proc short_name {pin} {
  regsub -all {\$_[A-Z0-9_]+_} [get_full_name $pin] "" name
  return $name
}

# One row: slack, clock latencies, launch delay, wire and cell totals, the
# endpoint's own check and the clock adjustment that closes the sum.
proc split_path {end min_max} {
  set points [get_property $end points]
  set first [lindex $points 0]
  set first_pin [$first pin]
  set launch_latency ""
  set launch_delay 0.0
  set launch_kind ff
  set index 1

  if {[$first_pin is_top_level_port]} {
    set launch_kind port
    set launch_delay [$first arrival]
  } elseif {[set clock_pin [launching_clock_pin $first_pin]] ne ""} {
    # The path starts at a macro or register output, so the clock pin
    # behind it gives the launch latency.
    set launch_kind [expr {[is_block [instance_of $first_pin]] ? "macro" : "ff"}]
    set launch_latency [clock_arrival $clock_pin $min_max]
    if {$launch_latency eq ""} {
      return ""
    }
    set launch_delay [expr {[$first arrival] - $launch_latency}]
  } else {
    set launch_latency [$first arrival]
    set second [lindex $points 1]
    if {[instance_of [$second pin]] ne [instance_of $first_pin]} {
      return ""
    }
    set launch_kind [expr {[is_block [instance_of $first_pin]] ? "macro" : "ff"}]
    set launch_delay [expr {[$second arrival] - [$first arrival]}]
    set index 2
  }

  set wire 0.0
  set cells 0.0
  set levels 0
  set buffers 0
  set buffer_delay 0.0
  for {set at $index} {$at < [llength $points]} {incr at} {
    set from [lindex $points [expr {$at - 1}]]
    set to [lindex $points $at]
    set step [expr {[$to arrival] - [$from arrival]}]
    set from_instance [instance_of [$from pin]]
    if {$from_instance ne "" && $from_instance eq [instance_of [$to pin]]} {
      set cells [expr {$cells + $step}]
      incr levels
      set view [$from_instance liberty_cell]
      if {$view ne "NULL" && [$view is_buffer]} {
        incr buffers
        set buffer_delay [expr {$buffer_delay + $step}]
      }
    } else {
      set wire [expr {$wire + $step}]
    }
  }

  # The parts must add up to the arrival at the endpoint. A max_delay bound
  # with -ignore_clock_latency takes the launch latency off that arrival.
  set arrival [[lindex $points end] arrival]
  set start_arrival [expr {$launch_latency eq "" ? 0.0 : $launch_latency}]
  if {abs($start_arrival + $launch_delay + $wire + $cells - $arrival) > 1e-15} {
    return ""
  }
  set ignored [expr {$arrival - [$end data_arrival_time]}]
  if {abs($ignored) > 1e-15 && !([$end is_path_delay] && abs($ignored - $start_arrival) < 1e-13)} {
    return ""
  }

  # A max_delay bound ignores clock latency. Otherwise the capture edge is
  # one period later for setup and the same edge for hold.
  set margin [$end margin]
  set required [$end data_required_time]
  if {[$end is_path_delay]} {
    set launch_latency ""
    set capture_latency ""
    set adjust 0.0
  } else {
    set capture_latency [$end target_clk_delay]
    set edge 0.0
    if {$min_max eq "max"} {
      set edge [[$end target_clk] period]
      set adjust [expr {$required - $edge - $capture_latency + $margin}]
    } else {
      set adjust [expr {$required - $edge - $capture_latency - $margin}]
    }
  }

  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  dict create slack [$end slack] launch $launch_latency capture $capture_latency \
    adjust $adjust kind $launch_kind launch_delay $launch_delay wire $wire \
    cells $cells levels $levels buffers $buffers buffer_delay $buffer_delay \
    margin $margin role [$end check_role] path_delay [$end is_path_delay] \
    start [short_name $start] end [short_name $endpoint]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc number {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.1f [ps $value]
}

proc report {min_max count to} {
  global from_pins
  if {$count <= 0} {
    return 0
  }
  set options [list -path_delay $min_max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {$from_pins ne ""} {
    lappend options -from [get_pins_or_ports $from_pins]
  }
  if {$to ne ""} {
    lappend options -to [get_pins_or_ports $to]
    puts ""
    puts "to $to"
  }
  set ends [lsort -command by_slack [find_timing_paths {*}$options]]
  if {![llength $ends]} {
    puts "WORST_PATHS FAIL no $min_max path found"
    return 1
  }

  set check [expr {$min_max eq "max" ? "setup" : "hold"}]
  puts ""
  puts [format "%-2s %8s %7s %7s %7s %7s %-5s %7s %7s %6s %7s %7s %7s" \
          # slack launch capture skew adjust from c2q wire levels cells buffers $check]
  set failures 0
  set rank 0
  set seen {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $endpoint] || $rank >= $count} {
      continue
    }
    dict set seen $endpoint 1
    incr rank
    set row [split_path $end $min_max]
    if {$row eq ""} {
      puts [format "%-2d %8s  path could not be split" $rank [number [$end slack]]]
      incr failures
      continue
    }
    set skew ""
    if {[dict get $row launch] ne "" && [dict get $row capture] ne ""} {
      set skew [expr {[dict get $row capture] - [dict get $row launch]}]
    }
    set from [dict get $row kind]
    if {[dict get $row path_delay]} {
      set from "$from*"
    }
    puts [format "%-2d %8s %7s %7s %7s %7s %-5s %7s %7s %6s %7s %7s %7s" \
            $rank [number [dict get $row slack]] [number [dict get $row launch]] \
            [number [dict get $row capture]] [number $skew] [number [dict get $row adjust]] \
            $from [number [dict get $row launch_delay]] [number [dict get $row wire]] \
            "[dict get $row levels]/[dict get $row buffers]" [number [dict get $row cells]] \
            [number [dict get $row buffer_delay]] [number [dict get $row margin]]]
    puts "   [dict get $row start]"
    puts "   -> [dict get $row end] ([dict get $row role])"
  }
  return $failures
}

proc get_pins_or_ports {names} {
  set found {}
  foreach name $names {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
      give_up "$name matches no pin or port"
    }
    lappend found {*}$pins
  }
  return $found
}

puts "# worst_paths.tcl: mode $mode, corner $corner"
puts "# database   $odb_file"
puts "# parasitics $spef_file"
puts "# libraries  as in $signoff_script"
puts "# Times in ps. launch and capture are the clock latencies at the launching"
puts "# and capturing pins, and skew is capture less launch. adjust is the rest"
puts "# of the required time: reconvergence pessimism and uncertainty, or the"
puts "# output delay at a port. from names what starts the path (ff, macro or"
puts "# port, with * for a max_delay bound, which ignores latency), and c2q is"
puts "# its clock-to-output delay, or the input arrival at a port. levels counts"
puts "# the cells after the launch and the buffers among them, and cells and"
puts "# buffers are their delays. The last column is the endpoint's own setup or"
puts "# hold time."

# Each pattern in M2L_WORST_TO gets tables of its own.
set failures 0
foreach to [expr {$to_pins eq "" ? [list ""] : $to_pins}] {
  incr failures [report max $setup_count $to]
  incr failures [report min $hold_count $to]
}
if {$failures} {
  puts "WORST_PATHS FAIL $failures paths not reported"
  exit 1
}
puts "WORST_PATHS DONE"
