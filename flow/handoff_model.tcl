# ============================================================================
# handoff_model.tcl  Liberty timing model of the block at one corner
# ============================================================================

set out          $::env(HANDOFF_OUT)
set run          $::env(HANDOFF_RUN)
set platform_dir $::env(HANDOFF_PLATFORM)
set corner       $::env(HANDOFF_CORNER)
file mkdir $out/work

source [file join [file dirname [file normalize [info script]]] handoff_libs.tcl]
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Block from its hand-off views, one corner alone
# ----------------------------------------------------------------------------
# A second corner in the session would give the fast model the slow corner's
# clock-to-output delays, because the model writer merges the paths of every
# corner at an output.
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
set tag [dict get {ss SS ff FF} $corner]
foreach file [handoff_libs $platform_dir $tag] {
  read_liberty $file
}
read_verilog $out/m2l.v
link_design m2l
read_spef $out/m2l.spef
read_sdc $out/m2l_func_${corner}_model.sdc

report_checks -path_delay min_max -format slack_only -digits 1
puts [format "HANDOFF func %s from the hand-off views, no driving cells: worst setup slack %.1f ps, worst hold slack %.1f ps" \
        $corner [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# ----------------------------------------------------------------------------
# Port paths through the macros
# ----------------------------------------------------------------------------
set macros [get_cells -filter "ref_name =~ fake*"]
if {[llength $macros] == 0} {
  error "handoff: no macro instances in m2l.v"
}
set macro_inputs  [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_paths [expr {[llength [find_timing_paths -from [all_inputs] -to $macro_inputs -path_delay min_max]]
                       + [llength [find_timing_paths -through $macro_outputs -to [all_outputs] -path_delay min_max]]}]

# The same queries without the ports must find paths, or they prove nothing
if {[llength [find_timing_paths -to $macro_inputs]] == 0 || [llength [find_timing_paths -through $macro_outputs]] == 0} {
  error "handoff: no timing path reaches or leaves a macro"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
# The clock arcs carry the block's own tree, so no source latency is added.
set_clock_latency -source 0 [all_clocks]
set name m2l_${corner}
write_timing_model -library_name $name -cell_name m2l $out/work/$name.lib

# Written once more without the SDC's derates, to find out whether the model
# carries them
unset_timing_derate
write_timing_model -library_name $name -cell_name m2l $out/work/${name}_underated.lib
set stream [open $out/work/$name.lib]
set model [read $stream]
close $stream
set stream [open $out/work/${name}_underated.lib]
set derates_in_model [expr {[read $stream] ne $model}]
close $stream
file delete $out/work/$name.lib $out/work/${name}_underated.lib

# ----------------------------------------------------------------------------
# Early and late arrival at the outputs
# ----------------------------------------------------------------------------
# The clock-to-output arcs hold the latest arrival only, so the largest gap
# to the earliest one is given in the header. Outputs with combinational arcs
# from inputs are left out, because their worst paths start at an input.
set combinational {}
set pin_groups {}
set pin_names {}
foreach {whole pin_name} [regexp -all -inline -indices {pin\("([^"]+)"\)} $model] {
  lappend pin_groups $whole
  lappend pin_names [string range $model {*}$pin_name]
}
lappend pin_groups [list [string length $model] 0]
foreach pin_name $pin_names start [lrange $pin_groups 0 end-1] end [lrange $pin_groups 1 end] {
  if {[string match "*timing_type : combinational*" [string range $model [lindex $start 1] [lindex $end 0]]]} {
    lappend combinational $pin_name
  }
}

proc output_arrival {port side} {
  set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property [lindex [get_property $path points] end] arrival]
}

set spread 0.0
set spread_port ""
foreach port [get_ports -filter "direction == output"] {
  if {[get_full_name $port] in $combinational} {
    continue
  }
  set late [output_arrival $port max]
  set early [output_arrival $port min]
  if {$late ne "" && $early ne "" && $late - $early > $spread} {
    set spread [expr {$late - $early}]
    set spread_port [get_full_name $port]
  }
}

regexp {nom_voltage\s*:\s*([0-9.]+)} $model -> voltage
regexp {nom_temperature\s*:\s*([-0-9.]+)} $model -> temperature
set arcs {}
foreach {-> type} [regexp -all -inline {timing_type\s*:\s*(\w+)} $model] {
  dict incr arcs $type
}

# ----------------------------------------------------------------------------
# Port budgets from the resolved constraints
# ----------------------------------------------------------------------------
proc ranges {indices} {
  set indices [lsort -integer -unique $indices]
  set result {}
  set first [lindex $indices 0]
  set last $first
  foreach index [lrange $indices 1 end] {
    if {$index == $last + 1} {
      set last $index
      continue
    }
    lappend result [expr {$first == $last ? $first : "$last:$first"}]
    set first $index
    set last $index
  }
  lappend result [expr {$first == $last ? $first : "$last:$first"}]
  return $result
}

set stream [open $out/m2l_func_${corner}.sdc]
set constraints [read $stream]
close $stream

set clocks {}
set bits {}
set bounds {}
foreach line [split [string map [list "\\\n" " "] $constraints] "\n"] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
    dict set clocks $clock period $period
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
    dict set clocks $clock $side $value
  } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
              $line -> direction value clock side port]} {
    dict set bits $port [list $direction $clock] $side [expr {round($value)}]
  } elseif {[regexp {^set_max_delay .* (\S+)$} $line -> value] && [string match "*-from*get_ports*" $line]} {
    foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      dict set bounds $port [expr {round($value)}]
    }
  }
}
if {[dict size $clocks] == 0 || [dict size $bits] == 0} {
  error "handoff: no clocks or port delays found in m2l_func_${corner}.sdc"
}

set budgets {}
dict for {port sides} $bits {
  dict for {key limits} $sides {
    set base $port
    set index ""
    regexp {^(.*)\[(\d+)\]$} $port -> base index
    set group [list {*}$key [dict get $limits max] [dict get $limits min]]
    dict lappend budgets $group [list $base $index]
  }
}

set budget_lines {}
foreach group [lsort [dict keys $budgets]] {
  lassign $group direction clock max min
  set names {}
  set indices {}
  foreach member [dict get $budgets $group] {
    lassign $member base index
    if {$base ni $names} {
      lappend names $base
    }
    if {$index ne ""} {
      dict lappend indices $base $index
    }
  }
  set ports {}
  foreach base [lsort $names] {
    if {[dict exists $indices $base]} {
      foreach range [ranges [dict get $indices $base]] {
        lappend ports "$base\[$range\]"
      }
    } else {
      lappend ports $base
    }
  }
  lappend budget_lines [format " *   %-6s %-5s max %4d ps, min %d ps: %s" $direction $clock $max $min [join $ports]]
}

# ----------------------------------------------------------------------------
# Model with its header
# ----------------------------------------------------------------------------
set corner_text [dict get {ss "SS, the platform's WC libraries" ff "FF, the platform's BC libraries"} $corner]
set stream [open $out/$name.lib w]
puts $stream "/*"
puts $stream " * $name.lib  Timing model of the m2l block at [string toupper $corner]"
puts $stream " *"
puts $stream " * ESTIMATE. The block's timing rests on the abstract views of its SRAM macros"
puts $stream " * (fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64), which have typical"
puts $stream " * timing only and carry a 10 % derate at sign-off. Paths between a port and a"
puts $stream " * macro pin found in this session: $macro_paths."
if {$derates_in_model} {
  puts $stream " * The arcs include the derates of the constraints."
} else {
  puts $stream " * write_timing_model sets the constraints' derates aside (5 % OCV, 10 % on the"
  puts $stream " * macros), so the arcs carry none, and the chip's own derates apply to them."
}
puts $stream " * Every delay arc holds the latest arrival only. From a register, the earliest"
puts $stream [format " * arrival at an output is up to %.1f ps earlier (%s), which hold checks" $spread $spread_port]
puts $stream " * on the outputs must allow for. Outputs with combinational arcs from inputs:"
puts $stream " * [llength $combinational] bits, [lsort -unique [regsub -all {\[\d+\]} $combinational {}]]."
puts $stream " *"
puts $stream " * Corner: $corner_text, $voltage V, $temperature C."
puts $stream " * Mode: func, scan_en held at 0."
puts $stream " * Written by flow/handoff_model.tcl (write_timing_model) in a session with this"
puts $stream " * corner alone, from m2l.v, m2l.spef (the kit's only extraction corner) and"
puts $stream " * m2l_func_${corner}_model.sdc, on $run. The clock arcs include the block's"
puts $stream " * clock tree. Arcs by type:"
dict for {type count} $arcs {
  puts $stream [format " *   %-22s %d" $type $count]
}
puts $stream " *"
puts $stream " * Clocks of the specification:"
dict for {clock values} $clocks {
  set period [dict get $values period]
  puts $stream [format " *   %-5s period %.0f ps (%.0f MHz), uncertainty setup %.0f ps, hold %.0f ps" $clock \
                  $period [expr {1e6 / $period}] [dict get $values setup] [dict get $values hold]]
}
puts $stream " * Port budgets of the specification, against the mean clock arrival at the"
puts $stream " * block's registers (input delay for inputs, output delay for outputs):"
foreach line $budget_lines {
  puts $stream $line
}
dict for {port value} $bounds {
  puts $stream [format " *   %-12s bounded at %d ps by set_max_delay (asynchronous input): %s" input $value $port]
}
puts $stream " */"
puts -nonewline $stream $model
close $stream
puts "HANDOFF model $out/$name.lib, $macro_paths port paths through macros, derates in the arcs: $derates_in_model"
