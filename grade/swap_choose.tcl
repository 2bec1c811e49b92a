# ============================================================================
# swap_choose.tcl  One session of the choice of the grade's Vt swaps
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "SWAP FAIL $message"
  exit 1
}

set signoff_dir  [setting M2L_SWAP_SIGNOFF ""]
set mode         [setting M2L_SWAP_MODE func]
set corner       [setting M2L_SWAP_CORNER SS]
set check        [setting M2L_SWAP_CHECK setup]
set set_file     [setting M2L_SWAP_SET ""]
set exclude_file [setting M2L_SWAP_EXCLUDE ""]
set out_file     [setting M2L_SWAP_OUT ""]
# Bounds in ps, the SDC's unit
set setup_bound  [setting M2L_SWAP_SETUP_PS 20]
set hold_bound   [setting M2L_SWAP_HOLD_PS 12]
set max_rounds   [setting M2L_SWAP_ROUNDS 40]

if {$signoff_dir eq "" || $out_file eq ""} {
  give_up "M2L_SWAP_SIGNOFF and M2L_SWAP_OUT must be given"
}
if {$check ni {setup hold}} {
  give_up "M2L_SWAP_CHECK is $check, not setup or hold"
}
set odb_file  "$signoff_dir/layout/final.odb"
set spef_file "$signoff_dir/parasitics/$corner.spef"
set signoff_script "$signoff_dir/timing/$mode/$corner/sta.tcl"
foreach file [list $signoff_script $odb_file $spef_file] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}
foreach file [list $set_file $exclude_file] {
  if {$file ne "" && ![file exists $file]} {
    give_up "$file is missing"
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints as sign-off reads them
# ----------------------------------------------------------------------------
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

suppress_message STA 1212
suppress_message STA 1010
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
read_parasitics $spef_file

# ----------------------------------------------------------------------------
# Cells and twins
# ----------------------------------------------------------------------------
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# The SLVT twin of a combinational standard cell, or "" when it has none or
# is SLVT already. Registers, latches and clock gates keep their flavor,
# because they are clock tree sinks held by the [frozen] clock_tree key.
proc slvt_twin {master} {
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]} {
    return ""
  }
  set twin "${stem}SL"
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Instance name -> {master twin}
set swapped [dict create]

# A Vt twin keeps the footprint, pins and wires, so the start's extraction
# still holds after the swap. The database is not written back.
proc swap {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    give_up "no instance $name"
  }
  set master [[$inst getMaster] getName]
  set twin [slvt_twin $master]
  if {$twin eq ""} {
    give_up "$name ($master) has no SLVT twin"
  }
  set lib_cell [lindex [get_lib_cells -quiet */$twin] 0]
  if {$lib_cell eq ""} {
    give_up "no Liberty view of $twin"
  }
  replace_cell [sta::find_instance $name] $lib_cell
  dict set ::swapped $name [list $master $twin]
}

# Each line: instance, master, twin (a header line first)
proc read_names {file} {
  set names {}
  if {$file eq ""} {
    return $names
  }
  set handle [open $file]
  gets $handle header
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    lappend names [lindex [split $line "\t"] 0]
  }
  close $handle
  return $names
}

# Start set and exclusions
foreach name [read_names $set_file] {
  swap $name
}
set excluded [dict create]
foreach name [read_names $exclude_file] {
  dict set excluded $name 1
}
puts "# swap_choose: $check, mode $mode, corner $corner"
puts "# start set [dict size $swapped] cells, excluded [dict size $excluded]"

# The standard cells on a path, in order, after its start point
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [$point pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

proc endpoint_name {path} {
  get_full_name [get_property $path endpoint]
}

# The set as grade/paths.tcl reads a cells file: instance, master, twin and
# the output pin
proc write_set {file names} {
  set handle [open $file w]
  puts $handle [join {instance master twin output} "\t"]
  foreach name $names {
    lassign [dict get $::swapped $name] master twin
    set output ""
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output "[get_full_name [sta::find_instance $name]]/[[$iterm getMTerm] getName]"
        break
      }
    }
    if {$output eq ""} {
      give_up "$name has no output pin"
    }
    puts $handle [join [list $name $master $twin $output] "\t"]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Setup: grow the set until no endpoint is under the bound
# ----------------------------------------------------------------------------
if {$check eq "setup"} {
  # find_timing_paths takes the SDC's unit, ps
  set bound $setup_bound
  set round 0
  while {$round < $max_rounds} {
    incr round
    set ends [find_timing_paths -path_delay max -slack_max $bound -group_path_count 100000 \
                -endpoint_path_count 1 -sort_by_slack]
    set added 0
    set open_ends 0
    foreach path $ends {
      incr open_ends
      set new 0
      foreach name [path_cells $path] {
        if {[dict exists $swapped $name] || [dict exists $excluded $name]} continue
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        if {[slvt_twin $master] eq ""} continue
        swap $name
        incr new
      }
      incr added $new
    }
    set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    puts [format "round %2d: %4d endpoints under %s ps, %4d cells swapped, set %4d, worst %s ps at %s" \
            $round $open_ends $setup_bound $added [dict size $swapped] [ps [$worst slack]] [endpoint_name $worst]]
    if {$added == 0} break
  }
  write_set $out_file [lsort [dict keys $swapped]]
  set ends [find_timing_paths -path_delay max -slack_max $bound -group_path_count 100000 \
              -endpoint_path_count 1 -sort_by_slack]
  puts "endpoints under $setup_bound ps after the last round: [llength $ends]"
  foreach path $ends {
    set left 0
    foreach name [path_cells $path] {
      if {[dict exists $swapped $name] || [dict exists $excluded $name]} continue
      if {[slvt_twin [[[[ord::get_db_block] findInst $name] getMaster] getName]] ne ""} {
        incr left
      }
    }
    puts "  under [ps [$path slack]] [endpoint_name $path], $left cells left to swap on its worst path"
  }
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  puts "SWAP setup worst [ps [$worst slack]] ps, tns [ps [total_negative_slack -max]] ps, set [dict size $swapped]"
  exit 0
}

# ----------------------------------------------------------------------------
# Hold: take back swaps on short paths under the bound
# ----------------------------------------------------------------------------
proc unswap {name} {
  lassign [dict get $::swapped $name] master twin
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master] 0]
}

proc reswap {name} {
  lassign [dict get $::swapped $name] master twin
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$twin] 0]
}

proc hold_at {end_name} {
  set pins [get_pins -quiet $end_name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $end_name]
  }
  set path [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1] 0]
  expr {[$path slack] * 1e12}
}

set bound $hold_bound
set to_exclude {}
set taken_back [dict create]
set steps 0
while {$steps < 1000} {
  incr steps
  set ends [find_timing_paths -path_delay min -slack_max $bound -group_path_count 100000 \
              -endpoint_path_count 1 -sort_by_slack]
  set target ""
  foreach path $ends {
    set on_path {}
    foreach name [path_cells $path] {
      if {[dict exists $swapped $name]} {
        lappend on_path $name
      }
    }
    if {[llength $on_path]} {
      set target [endpoint_name $path]
      set start_slack [ps [$path slack]]
      break
    }
  }
  if {$target eq ""} break
  # Each swap of the path set back alone
  set trials {}
  foreach name $on_path {
    unswap $name
    lappend trials $name [hold_at $target]
    reswap $name
  }
  # Take back the swap that alone clears the bound with the smallest gain,
  # because it costs the least setup. If none does, take the largest gain.
  set best ""
  foreach {name slack} $trials {
    if {$slack >= $bound && ($best eq "" || $slack < $best_slack)} {
      set best $name
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    foreach {name slack} $trials {
      if {$best eq "" || $slack > $best_slack} {
        set best $name
        set best_slack $slack
      }
    }
  }
  unswap $best
  lappend to_exclude $best
  dict set taken_back $best [dict get $swapped $best]
  dict unset swapped $best
  puts [format "  hold %s %s: set back %s (%.1f ps), of %s" $start_slack $target $best $best_slack \
          [join [lmap {name slack} $trials {format "%s %.1f" $name $slack}] ", "]]
}
if {$steps >= 1000} {
  give_up "hold choice did not end in 1000 steps"
}
set ends [find_timing_paths -path_delay min -slack_max $bound -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
foreach path $ends {
  puts "  hold [ps [$path slack]] [endpoint_name $path] (no swapped cell on the path)"
}
# Cells taken back, to be excluded
set to_exclude [lsort -unique $to_exclude]
set handle [open $out_file w]
puts $handle [join {instance master twin output} "\t"]
foreach name $to_exclude {
  lassign [dict get $taken_back $name] master twin
  puts $handle [join [list $name $master $twin -] "\t"]
}
close $handle
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
puts "SWAP hold worst [ps [$worst slack]] ps at [endpoint_name $worst]; [llength $ends] endpoints under $hold_bound ps through no swapped cell; [llength $to_exclude] cells to exclude"
exit 0
