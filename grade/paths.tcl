# ============================================================================
# paths.tcl  Failing endpoints of the grade by class
# ============================================================================

# Run from the project root, one mode and corner a session:
#   M2L_PATHS_SIGNOFF=build/signoff/m2l_1100_timing M2L_PATHS_MODE=func \
#   M2L_PATHS_CORNER=SS M2L_PATHS_OUT=build/m2l_1100/paths \
#     openroad -no_splash -no_init -threads 1 -exit grade/paths.tcl
# A setup session (the default) writes every endpoint with negative setup
# slack, the class of its worst path and that path's parts, to
# OUT/setup_MODE_CORNER.tsv, and a summary by class. A hold session
# (M2L_PATHS_CHECK=hold) reads the endpoints of M2L_PATHS_ENDPOINTS and gives
# the worst hold slack of each in OUT/hold_MODE_CORNER.tsv. The libraries,
# database and parasitics are the sign-off run's, the constraints those that
# the run read. The exit status is 1 when an input is missing or a path
# cannot be split.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "PATHS FAIL $message"
  exit 1
}

set signoff_dir [setting M2L_PATHS_SIGNOFF ""]
set mode        [setting M2L_PATHS_MODE func]
set corner      [setting M2L_PATHS_CORNER SS]
set check       [setting M2L_PATHS_CHECK setup]
set out_dir     [setting M2L_PATHS_OUT build/m2l_1100/paths]
set odb_file    "$signoff_dir/layout/final.odb"
set spef_file   "$signoff_dir/parasitics/$corner.spef"
set endpoints_file [setting M2L_PATHS_ENDPOINTS ""]
# Endpoints below this setup slack in ps, the SDC's unit, are listed. 0 gives
# the failing ones.
set slack_bound [setting M2L_PATHS_BELOW_PS 0]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {$signoff_dir eq ""} {
  give_up "M2L_PATHS_SIGNOFF names no sign-off run"
}
if {$check ni {setup hold}} {
  give_up "M2L_PATHS_CHECK is $check, not setup or hold"
}
set signoff_script "$signoff_dir/timing/$mode/$corner/sta.tcl"
foreach file [list $signoff_script $odb_file $spef_file] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}
if {$check eq "hold" && ![file exists $endpoints_file]} {
  give_up "M2L_PATHS_ENDPOINTS ($endpoints_file) is missing"
}

# The library list and the constraints are taken from sign-off's own script.
set handle [open $signoff_script]
set text [read $handle]
close $handle
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> library_words]} {
  give_up "$signoff_script holds no library list"
}
set libraries [lmap word $library_words { string trim $word \" }]
if {![regexp {set ::so::sdc \[list ([^\]]*)\]} $text -> sdc_words]} {
  give_up "$signoff_script holds no constraint list"
}
set sdc_files [lmap word $sdc_words { string trim $word \" }]
foreach file [concat $libraries $sdc_files] {
  if {![file exists $file]} {
    give_up "$file is missing"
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
foreach file $sdc_files {
  source $file
}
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
# What-if swap
# ----------------------------------------------------------------------------
# With M2L_PATHS_SWAP naming a cells file of an earlier setup session, each
# listed cell takes its SLVT twin in this session only. The footprints and
# pins are the same, so the extracted parasitics still hold. Nothing is
# written back to the database.
set swap_file [setting M2L_PATHS_SWAP ""]
if {$swap_file ne ""} {
  if {![file exists $swap_file]} {
    give_up "M2L_PATHS_SWAP ($swap_file) is missing"
  }
  set handle [open $swap_file]
  gets $handle header
  set swapped 0
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name master twin output
    if {$twin eq "-"} {
      continue
    }
    set pin [get_pins -quiet $output]
    set twin_cell [get_lib_cells -quiet */$twin]
    if {[llength $pin] != 1 || [llength $twin_cell] < 1} {
      give_up "cannot swap $name to $twin"
    }
    replace_cell [$pin instance] [lindex $twin_cell 0]
    incr swapped
  }
  close $handle
  puts "# swapped     $swapped cells to their SLVT twins (what-if, not saved)"
}

# ----------------------------------------------------------------------------
# Path split
# ----------------------------------------------------------------------------
proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc number {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.1f [ps $value]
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

# Slack, latencies, launch, wire and cell delays of one path, and the
# standard cells on it after the launch
proc split_path {end min_max} {
  set points [get_property $end points]
  set first [lindex $points 0]
  set first_pin [$first pin]
  set launch_latency ""
  set launch_kind ff
  set index 1

  if {[$first_pin is_top_level_port]} {
    set launch_kind port
    set launch_delay [$first arrival]
  } elseif {[set clock_pin [launching_clock_pin $first_pin]] ne ""} {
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
  set path_cells {}
  for {set at $index} {$at < [llength $points]} {incr at} {
    set from [lindex $points [expr {$at - 1}]]
    set to [lindex $points $at]
    set step [expr {[$to arrival] - [$from arrival]}]
    set from_instance [instance_of [$from pin]]
    if {$from_instance ne "" && $from_instance eq [instance_of [$to pin]]} {
      set cells [expr {$cells + $step}]
      incr levels
      lappend path_cells [[sta::sta_to_db_inst $from_instance] getName] [get_full_name [$to pin]]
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

  set skew ""
  if {$launch_latency ne "" && $capture_latency ne ""} {
    set skew [expr {$capture_latency - $launch_latency}]
  }
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  dict create slack [$end slack] launch $launch_latency capture $capture_latency \
    skew $skew adjust $adjust kind $launch_kind launch_delay $launch_delay wire $wire \
    cells $cells levels $levels buffers $buffers buffer_delay $buffer_delay \
    margin $margin path_delay [$end is_path_delay] start_pin $start end_pin $endpoint \
    start [short_name $start] end [short_name $endpoint] end_full [get_full_name $endpoint] \
    path_cells $path_cells
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The first rule that matches a path gives its class.
proc is_gate_enable {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  expr {[string match ICG* $master] && [get_name [$pin port]] eq "ENA"}
}

proc is_address {pin} {
  if {[$pin is_top_level_port] || ![is_block [$pin instance]]} {
    return 0
  }
  string match *addr_in* [get_name [$pin port]]
}

proc class_of {row} {
  set start_pin [dict get $row start_pin]
  set end_pin [dict get $row end_pin]
  set start [dict get $row start]
  set start_macro [expr {[dict get $row kind] eq "macro"}]
  set end_macro [expr {![$end_pin is_top_level_port] && [is_block [$end_pin instance]]}]
  if {$start_macro && $end_macro} {
    return macro_to_macro
  }
  if {[$start_pin is_top_level_port] && [is_gate_enable $end_pin]} {
    return port_to_gate
  }
  if {[string match *reset_sync* $start] && [is_gate_enable $end_pin]} {
    return reset_to_gate
  }
  if {[string match u_bcast* $start] || [is_address $end_pin]} {
    return broadcast_address
  }
  return other
}

set classes {macro_to_macro port_to_gate reset_to_gate broadcast_address other}

# Standard cells of the block, as check_targets.tcl counts them
proc cell_counts {} {
  set physical_only {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                     ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_only ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  list $cells $slvt
}

# The SLVT twin of a cell, or "" when it has none or is SLVT already
proc flavor_of {instance_name} {
  set inst [[ord::get_db_block] findInst $instance_name]
  if {$inst eq "NULL" || ![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
    return other
  }
  return $flavor
}

proc slvt_twin {instance_name} {
  set inst [[ord::get_db_block] findInst $instance_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]} {
    return ""
  }
  set twin "${stem}SL"
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

file mkdir $out_dir
puts "# paths.tcl: $check, mode $mode, corner $corner"
puts "# database    $odb_file"
puts "# parasitics  $spef_file"
puts "# constraints [join $sdc_files { }]"

# ----------------------------------------------------------------------------
# Setup: every failing endpoint
# ----------------------------------------------------------------------------
if {$check eq "setup"} {
  set ends [find_timing_paths -path_delay max -slack_max $slack_bound -group_path_count 1000000 \
              -endpoint_path_count 1 -sort_by_slack]
  set columns {class slack_ps start end from launch_ps capture_ps skew_ps adjust_ps c2q_ps wire_ps levels buffers cells_ps buffer_ps setup_ps end_pin}
  set handle [open "$out_dir/setup_${mode}_${corner}.tsv" w]
  puts $handle [join $columns "\t"]
  set seen {}
  set worst {}
  set unsplit 0
  foreach class $classes {
    dict set count $class 0
    dict set total $class 0.0
    dict set cells_of $class {}
  }
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    set row [split_path $end max]
    if {$row eq ""} {
      puts "PATHS unsplit [number [$end slack]] $endpoint"
      incr unsplit
      continue
    }
    set class [class_of $row]
    dict incr count $class
    if {[dict get $row slack] < 0.0} {
      dict set total $class [expr {[dict get $total $class] + [dict get $row slack]}]
    }
    if {![dict exists $worst $class]} {
      dict set worst $class $row
    }
    dict set cells_of $class [concat [dict get $cells_of $class] [dict get $row path_cells]]
    set from [dict get $row kind]
    if {[dict get $row path_delay]} {
      set from "$from*"
    }
    puts $handle [join [list $class [number [dict get $row slack]] [dict get $row start] \
                          [dict get $row end] $from [number [dict get $row launch]] \
                          [number [dict get $row capture]] [number [dict get $row skew]] \
                          [number [dict get $row adjust]] [number [dict get $row launch_delay]] \
                          [number [dict get $row wire]] [dict get $row levels] \
                          [dict get $row buffers] [number [dict get $row cells]] \
                          [number [dict get $row buffer_delay]] [number [dict get $row margin]] \
                          [dict get $row end_full]] "\t"]
  }
  close $handle

  lassign [cell_counts] cell_count slvt_count
  set worst_setup [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $worst_setup]} {
    set end [lindex $worst_setup 0]
    puts ""
    puts "Worst setup slack of the mode: [number [$end slack]] ps at [get_full_name [get_property $end endpoint]]"
  }
  puts ""
  puts "Setup endpoints under $slack_bound ps by class (ps)"
  puts [format "%-18s %6s %8s %10s %8s %8s  %s" class count worst tns cells swaps "LVT/RVT/SLVT"]
  set all_cells {}
  set output_of {}
  set class_of_cell {}
  foreach class $classes {
    set unique {}
    foreach {name output} [dict get $cells_of $class] {
      dict set output_of $name $output
      if {![dict exists $class_of_cell $name]} {
        dict set class_of_cell $name $class
      }
      lappend unique $name
    }
    set unique [lsort -unique $unique]
    lappend all_cells {*}$unique
    set swaps 0
    set flavors [dict create L 0 R 0 SL 0 other 0]
    foreach name $unique {
      if {[slvt_twin $name] ne ""} {
        incr swaps
      }
      dict incr flavors [flavor_of $name]
    }
    set mix [join [list [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL]] /]
    if {[dict get $count $class] == 0} {
      puts [format "%-18s %6d %8s %10s %8d %8d" $class 0 - - 0 0]
      continue
    }
    puts [format "%-18s %6d %8s %10s %8d %8d  %s" $class [dict get $count $class] \
            [number [dict get [dict get $worst $class] slack]] [number [dict get $total $class]] \
            [llength $unique] $swaps $mix]
  }
  set all_cells [lsort -unique $all_cells]
  set cells_handle [open "$out_dir/cells_${mode}_${corner}.tsv" w]
  puts $cells_handle [join {instance master twin output class} "\t"]
  foreach name $all_cells {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    set twin [slvt_twin $name]
    puts $cells_handle [join [list $name $master [expr {$twin eq "" ? "-" : $twin}] [dict get $output_of $name] \
                                [dict get $class_of_cell $name]] "\t"]
  }
  close $cells_handle
  set all_swaps 0
  foreach name $all_cells {
    if {[slvt_twin $name] ne ""} {
      incr all_swaps
    }
  }
  set limit [expr {int(floor(0.28 * $cell_count))}]
  puts ""
  puts "endpoints [dict size $seen], unsplit $unsplit"
  puts "cells on the listed paths [llength $all_cells], with an SLVT twin $all_swaps"
  puts [format "SLVT now %d of %d cells (%.2f %%); after swapping all %d: %d (%.2f %%); 28 %% is %d cells" \
          $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}] $all_swaps \
          [expr {$slvt_count + $all_swaps}] [expr {100.0 * ($slvt_count + $all_swaps) / $cell_count}] $limit]

  puts ""
  puts "Worst path of each class (ps)"
  puts [format "%-18s %8s %7s %7s %7s %7s %-6s %7s %7s %6s %7s %7s %7s" \
          class slack launch capture skew adjust from c2q wire levels cells buffers setup]
  foreach class $classes {
    if {![dict exists $worst $class]} {
      continue
    }
    set row [dict get $worst $class]
    set from [dict get $row kind]
    if {[dict get $row path_delay]} {
      set from "$from*"
    }
    puts [format "%-18s %8s %7s %7s %7s %7s %-6s %7s %7s %6s %7s %7s %7s" \
            $class [number [dict get $row slack]] [number [dict get $row launch]] \
            [number [dict get $row capture]] [number [dict get $row skew]] \
            [number [dict get $row adjust]] $from [number [dict get $row launch_delay]] \
            [number [dict get $row wire]] "[dict get $row levels]/[dict get $row buffers]" \
            [number [dict get $row cells]] [number [dict get $row buffer_delay]] \
            [number [dict get $row margin]]]
    puts "   [dict get $row start]"
    puts "   -> [dict get $row end]"
  }
  if {$unsplit} {
    puts "PATHS FAIL $unsplit paths could not be split"
    exit 1
  }
  puts "PATHS DONE"
  exit 0
}

# ----------------------------------------------------------------------------
# Hold: the endpoints of a setup session
# ----------------------------------------------------------------------------
proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 1} {
    return $ports
  }
  return ""
}

set handle [open $endpoints_file]
gets $handle header
set input_columns [split $header "\t"]
set class_column [lsearch $input_columns class]
set end_column [lsearch $input_columns end_pin]
set output [open "$out_dir/hold_${mode}_${corner}.tsv" w]
puts $output [join {class end hold_ps} "\t"]
set missing 0
set worst {}
foreach class $classes {
  dict set count $class 0
  dict set under $class 0
}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  set class [lindex $fields $class_column]
  set name [lindex $fields $end_column]
  set object [endpoint_object $name]
  if {$object eq ""} {
    puts "PATHS missing endpoint $name"
    incr missing
    continue
  }
  set path [find_timing_paths -path_delay min -to $object -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} {
    puts $output [join [list $class $name -] "\t"]
    continue
  }
  set slack [lindex $path 0]
  set slack [$slack slack]
  dict incr count $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
  if {$slack < 10e-12} {
    dict incr under $class
  }
  puts $output [join [list $class $name [number $slack]] "\t"]
}
close $handle
close $output

# Hold through each cell of the failing paths, since a swap speeds up every
# path through the cell, the short ones too
set cells_file [setting M2L_PATHS_CELLS ""]
if {$cells_file ne ""} {
  if {![file exists $cells_file]} {
    give_up "M2L_PATHS_CELLS ($cells_file) is missing"
  }
  set handle [open $cells_file]
  gets $handle header
  set through [open "$out_dir/hold_cells_${mode}_${corner}.tsv" w]
  puts $through [join {instance master twin hold_ps} "\t"]
  set bands [dict create below_10 0 10_to_20 0 20_to_50 0 above_50 0]
  set cell_total 0
  set cell_worst ""
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name master twin output
    set output_pin [get_pins -quiet $output]
    if {[llength $output_pin] != 1} {
      puts "PATHS missing cell output $output"
      incr missing
      continue
    }
    set slack ""
    set path [find_timing_paths -path_delay min -through $output_pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path]} {
      set slack [[lindex $path 0] slack]
    }
    incr cell_total
    if {$slack eq ""} {
      puts $through [join [list $name $master $twin -] "\t"]
      continue
    }
    if {$cell_worst eq "" || $slack < $cell_worst} {
      set cell_worst $slack
    }
    set value [ps $slack]
    set band [expr {$value < 10 ? "below_10" : $value < 20 ? "10_to_20" : $value < 50 ? "20_to_50" : "above_50"}]
    dict incr bands $band
    puts $through [join [list $name $master $twin [number $slack]] "\t"]
  }
  close $handle
  close $through
  puts ""
  puts "Worst hold slack through the listed cells: [number $cell_worst] ps over $cell_total cells"
  puts "cells by that slack: under 10 ps [dict get $bands below_10], 10 to 20 ps [dict get $bands 10_to_20], 20 to 50 ps [dict get $bands 20_to_50], over 50 ps [dict get $bands above_50]"
}

set worst_hold [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst_hold]} {
  set end [lindex $worst_hold 0]
  puts ""
  puts "Worst hold slack of the mode: [number [$end slack]] ps at [get_full_name [get_property $end endpoint]]"
}

puts ""
puts "Hold slack of the same endpoints (ps)"
puts [format "%-18s %6s %8s %12s" class timed worst "under 10 ps"]
foreach class $classes {
  set value [expr {[dict exists $worst $class] ? [number [dict get $worst $class]] : "-"}]
  puts [format "%-18s %6d %8s %12d" $class [dict get $count $class] $value [dict get $under $class]]
}
if {$missing} {
  puts "PATHS FAIL $missing endpoints not found"
  exit 1
}
puts "PATHS DONE"
