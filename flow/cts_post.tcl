# ============================================================================
# cts_post.tcl  Macros on the register tree, far sinks, timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# The leaves are the nets of the ungated clk tree, reached from the port
# through buffers alone, that clock flops. Each macro gets a buffer of its
# own beside its clock pins, driven from the net that drives the nearest
# leaf buffer, so that its pins sit at the depth of the flops' leaves.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set clocks_flops 1
    }
  }
  if {$clocks_flops} {
    lappend leaves $net
  }
}

set leaf_buffers {}
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_buffers [$iterm getInst]
    }
  }
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pins by macro
array set macro_pins {}
foreach iterm $::m2l_macro_clock_pins {
  lappend macro_pins([[$iterm getInst] getName]) $iterm
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set channel_offset [ord::microns_to_dbu 3.0]
set index 0
set macro_parents {}
foreach name [lsort [array names macro_pins]] {
  set pins $macro_pins($name)
  set macro [[lindex $pins 0] getInst]
  lassign [centre [[lindex $pins 0] getBBox]] pin_x pin_y

  set nearest ""
  set nearest_distance 0
  foreach buffer $leaf_buffers {
    lassign [centre [$buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]

  # Beside the pin edge, past the hard part of its channel
  set box [$macro getBBox]
  set buffer_x [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])
                      ? [$box xMax] + $channel_offset : [$box xMin] - $channel_offset}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s: %d clock pins on clkbuf_macro_%d, fed from %s beside leaf %s" $name \
          [llength $pins] $index [$parent getName] [$nearest getName]]
  lappend macro_parents $parent
  incr index
}

# The macro buffers join level nets far from those nets' buffers, which the
# tree builder left at their H-tree points, so the west leaves and the port
# registers on them came late (+30.3 ps against a 30 ps window in flow run
# 51). Each such buffer moves to the median of its loads.
foreach net [lsort -unique $macro_parents] {
  set xs {}
  set ys {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  $driver setLocation $x $y
  puts [format "CTS %s moved to the median of its %d loads (%.1f, %.1f) um" [$driver getName] \
          [llength $xs] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------
# SDC_FILE is no longer set at this stage, so the flow's constraints come by
# a name of the project's own. They free scan_en, so that the repair below
# covers the shift paths as well. scan_en was held constant until now, so its
# net of 4,300 loads is still unbuffered, and repair_design builds its tree.
set ::clock_tree_built 1
read_sdc $::env(M2L_FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Far sinks of a slow leaf on a buffer of their own
# ----------------------------------------------------------------------------
# The tree builder places the leaf buffers of a gated branch near the branch
# root, so flops placed far from the rest of their stage hang on a long leaf
# wire (63.5 ps of clock slew at TT in flow run 51, limit 60 ps). In a leaf
# whose slowest register clock pin is over the bound at the slow corner, the
# registers beyond the reach of its buffer move to a new buffer at their
# centroid, fed from the leaf buffer's own input net.
set slew_bound 50.0
set leaf_reach [ord::microns_to_dbu 15.0]
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [centre [$driver getBBox]] driver_x driver_y
  set slowest 0.0
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    set slowest [expr {max($slowest, $slew)}]
    lassign [centre [$inst getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$slowest <= $slew_bound || [llength $far] == 0} continue
  set parent [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_far_$split_index]
  set far_net [odb::dbNet_create $block clknet_far_$split_index]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm connect $far_net
  }
  set count [llength $far]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  puts [format "CTS leaf %s at %.1f ps: %d sinks beyond %.0f um moved to clkbuf_far_%d" [$net getName] \
          $slowest $count [ord::dbu_to_microns $leaf_reach] $split_index]
  incr split_index
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches at the mean arrival
# ----------------------------------------------------------------------------
source $::env(M2L_FLOW)/cts_balance.tcl
::m2l_balance_gates

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_design_helper

# ----------------------------------------------------------------------------
# scan_en loads on the port
# ----------------------------------------------------------------------------
# repair_design leaves the scan-enable pins nearest the port on the port net
# itself, so the port drives logic and those pins see the input with no
# delay. They are moved behind a buffer of their own, placed among them.
set scan_en_loads {}
set sum_x 0
set sum_y 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} continue
  lappend scan_en_loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
if {[llength $scan_en_loads]} {
  set count [llength $scan_en_loads]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -load_pins $scan_en_loads \
    -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
    -buffer_name scan_en_local -net_name scan_en_local
  puts "CTS scan_en: $count loads on the port moved behind a buffer"
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
puts [format "TIMING 4_1 setup wns %.1f ps, tns %.1f ps at the slow corner; hold wns %.1f ps slow, %.1f ps fast" \
        [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
        [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
