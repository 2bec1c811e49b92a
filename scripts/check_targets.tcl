# ============================================================================
# check_targets.tcl  Targets that sign-off does not measure
# ============================================================================

# Run from the project root:
#   openroad -no_init -exit scripts/check_targets.tcl
# M2L_TARGETS_ODB and M2L_TARGETS_SDC name another database and constraints,
# M2L_TARGETS_SPEF the parasitics (default: the .spef beside the database, else
# estimated from placement). One line is printed for each target, and the exit
# status is 1 when any target fails or cannot be computed.

set odb_file [expr {[info exists ::env(M2L_TARGETS_ODB)] ? $::env(M2L_TARGETS_ODB)
                    : "build/flow/results/asap7/m2l/base/6_final.odb"}]
set sdc_file [expr {[info exists ::env(M2L_TARGETS_SDC)] ? $::env(M2L_TARGETS_SDC)
                    : "constraints/m2l_func.sdc"}]
set spef_file [expr {[info exists ::env(M2L_TARGETS_SPEF)] ? $::env(M2L_TARGETS_SPEF)
                     : "[file rootname $odb_file].spef"}]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The SLVT share is the specification's. The other limits are this check's
# own. The utilization ceiling is the rows left for cells at 76 % (m2l Design
# Review, finding R9), which is (0.76 * 10,296 + 4,869) / 20,160 = 63 % of
# the core counted as the floorplan counts it. The skew limit is a tenth of
# the clk period. The insertion limit keeps the derates small, because the
# 5 % late and early derates on 400 ps of unshared tree cost at most 40 ps.
set slvt_limit_pct        28.0
set utilization_limit_pct 63.0
set skew_limit_ps         100.0
set insertion_limit_ps    400.0
set port_window_ps        30.0
set clocks                {clk pclk}

set failures 0
proc target {verdict name detail} {
  global failures
  puts [format "%-4s %-22s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc judge {name ok detail} {
  target [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}

proc without_tree {clock} {
  foreach name {skew insertion port_registers} {
    target N/A ${clock}_$name "not applicable: no clock tree"
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach file [list $odb_file $sdc_file] {
  if {![file exists $file]} {
    target FAIL inputs "$file is missing"
    puts "TARGETS FAIL"
    exit 1
  }
}
read_db $odb_file
set block [ord::get_db_block]
puts "database $odb_file, constraints $sdc_file"

# ----------------------------------------------------------------------------
# SLVT share and utilization
# ----------------------------------------------------------------------------
# Cells count every standard cell except taps, fillers, decaps and end caps,
# which have no function. Clock tree, repair and tie cells count.
set physical_only {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                   ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cell_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in $physical_only || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
if {$cell_count == 0} {
  target FAIL slvt_share "no standard cells in $odb_file"
} else {
  set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
  judge slvt_share [expr {$slvt_pct <= $slvt_limit_pct}] \
    [format "%.1f %% (%d of %d cells end in _SL), limit %.0f %%" $slvt_pct $slvt_count $cell_count $slvt_limit_pct]
}

# Utilization as the floorplan counts it: the keep-out stays in the core area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
  target FAIL utilization "no core area"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  judge utilization [expr {$utilization <= $utilization_limit_pct}] \
    [format "%.1f %% (cells %.1f um2, macros %.1f um2, core %.1f um2), limit %.0f %%" \
       $utilization $cell_area $macro_area $core_area $utilization_limit_pct]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A clock has a tree when its port drives only buffers or inverters. Before
# the tree the port drives the registers and clock gates themselves.
set tree {}
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  set built 0
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set loads [[$bterm getNet] getITerms]
    set built [expr {[llength $loads] > 0}]
    foreach iterm $loads {
      if {![regexp {^(BUF|CKINVDC|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set built 0
      }
    }
  }
  dict set tree $clock $built
}

set any_tree [expr {[lsearch [dict values $tree] 1] >= 0}]
if {!$any_tree} {
  foreach clock $clocks {
    without_tree $clock
  }
  puts "TARGETS [expr {$failures ? "FAIL" : "PASS"}]: $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set lib_files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]]
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  lappend lib_files $lib_dir/$macro.lib
}
set message "[llength $lib_files] files found"
if {[llength $lib_files] != 18 || [catch {foreach file $lib_files { read_liberty $file }} message]} {
  target FAIL liberty "slow corner views not read: $message"
  puts "TARGETS FAIL: $failures failures"
  exit 1
}
set ::clock_tree_built 1
read_sdc $sdc_file

if {[file exists $spef_file]} {
  read_spef $spef_file
  set parasitics "parasitics from $spef_file"
} else {
  source $::flow_home/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
puts "slow corner, $parasitics"

# Clock arrival at each register clock pin, midway between early and late,
# so that the derates cancel. Clock gates are no registers here, although
# report_clock_skew counts their clock pins. Every clock arrival in this
# design carries the state of the crossings' exceptions in its tag, so the
# tag is matched on the clock and its edge alone.
proc arrivals {clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match ICG* [get_name [[$pin instance] cell]]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {max min} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12}]
      dict set found [get_full_name $pin] $middle
    }
  }
  return $found
}

# Registers on port paths, traced through combinational cells from the data
# inputs and back from the outputs. Clocks, resets and scan_en are left out.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

set port_registers {}
set seen {}
set queue {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "SIGNAL"
      && [$bterm getName] ni {clk pclk rst_n presetn scan_en}} {
    lappend queue $net
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      dict set port_registers [string map {\\ ""} [$inst getName]] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

set seen {}
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      dict set port_registers [string map {\\ ""} [$inst getName]] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}

foreach clock $clocks {
  if {![dict get $tree $clock]} {
    without_tree $clock
    continue
  }
  set latency [arrivals $clock]
  if {[dict size $latency] == 0} {
    target FAIL ${clock}_skew "no propagated arrival at any register clock pin"
    target FAIL ${clock}_insertion "no propagated arrival at any register clock pin"
    continue
  }
  set values [dict values $latency]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest   [tcl::mathfunc::max {*}$values]
  set mean     [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  set first_pin ""
  set last_pin ""
  dict for {pin time} $latency {
    if {$time == $earliest} { set first_pin $pin }
    if {$time == $latest}   { set last_pin $pin }
  }

  # Spread of arrivals, with the tool's own figure beside it
  set reported ""
  # report_clock_skew -clock stops on an unset variable in this release
  if {![catch {sta::with_output_to_variable text {report_clock_skew -setup -digits 1}}]} {
    if {[regexp "Clock $clock\n(?:\[^\n\]*\n)*?\\s*(\[-0-9.\]+) setup skew" $text -> figure]} {
      set reported [format ", report_clock_skew %.1f ps with uncertainty and derates" $figure]
    }
  }
  judge ${clock}_skew [expr {$latest - $earliest <= $skew_limit_ps}] \
    [format "%.1f ps spread over %d register clock pins (%.1f at %s to %.1f at %s)%s, limit %.0f ps" \
       [expr {$latest - $earliest}] [llength $values] $earliest $first_pin $latest $last_pin $reported $skew_limit_ps]
  judge ${clock}_insertion [expr {$latest <= $insertion_limit_ps}] \
    [format "%.1f ps latest, %.1f ps mean, limit %.0f ps" $latest $mean $insertion_limit_ps]

  # Arrivals by clock net, with M2L_TARGETS_GROUPS set
  if {[info exists ::env(M2L_TARGETS_GROUPS)]} {
    set groups {}
    dict for {pin time} $latency {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      dict lappend groups $net $time
    }
    dict for {net times} $groups {
      puts [format "     group %-50s %4d pins %6.1f %6.1f %6.1f" $net [llength $times] \
              [tcl::mathfunc::min {*}$times] \
              [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
  }

  # Port registers against the mean
  set worst 0.0
  set worst_pin ""
  set count 0
  set outside {}
  dict for {pin time} $latency {
    if {[dict exists $port_registers [file dirname $pin]]} {
      incr count
      set offset [expr {[dict get $latency $pin] - $mean}]
      if {abs($offset) > $port_window_ps} {
        lappend outside [list $pin [format %+.1f $offset]]
      }
      if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
    }
  }
  if {$count == 0} {
    target FAIL ${clock}_port_registers "no register on a port path"
    continue
  }
  judge ${clock}_port_registers [expr {[llength $outside] == 0}] \
    [format "%d registers, worst %+.1f ps from the mean at %s, %d outside the %.0f ps window" \
       $count $worst $worst_pin [llength $outside] $port_window_ps]
  foreach item [lrange [lsort -real -decreasing -index 1 $outside] 0 19] {
    puts "     outside: [join $item { }]"
  }
}

puts "TARGETS [expr {$failures ? "FAIL" : "PASS"}]: $failures failures"
exit [expr {$failures ? 1 : 0}]
