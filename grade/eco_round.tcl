# ============================================================================
# eco_round.tcl  The grade's swap round on the routed 1.1 database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# Start paths relative to the results folder
load_design $::env(M2L_GRADE_START) $::env(M2L_GRADE_START_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(M2L_FLOW_SDC)

set report_lines {}
proc note {line} {
  puts "GRADE $line"
  lappend ::report_lines $line
}

proc fail {message} {
  puts "GRADE FAIL $message"
  error "grade round: $message"
}

# ----------------------------------------------------------------------------
# State of the start database
# ----------------------------------------------------------------------------
# Master, place, orientation and status of each instance, and the pins and a
# CRC of the wire (decoded opcodes, layers and points) of each net
proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    lappend items $op
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      lappend items [[$decoder getLayer] getName]
    }
    if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lappend items [$decoder getPoint]
    }
  }
  return [zlib crc32 [join $items ,]]
}

proc state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [list [lsort $pins] [wire_digest $net]]
  }
  list $cells $nets
}

lassign [state] start_cells start_nets
note "start: [dict size $start_cells] instances, [dict size $start_nets] signal nets"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
proc mterm_names {master} {
  lsort [lmap mterm [$master getMTerms] { $mterm getName }]
}

# Swap set as grade/swap_choose.sh writes it
set handle [open $::env(M2L_GRADE_SET)]
gets $handle header
if {[lrange [split $header "\t"] 0 2] ne {instance master twin}} {
  fail "$::env(M2L_GRADE_SET) has no swap header"
}
set swaps {}
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split $line "\t"] name master twin
  lappend swaps $name $master $twin
}
close $handle

set swapped 0
set by_flavor [dict create]
foreach {name master twin} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  set old [$inst getMaster]
  if {[$old getName] ne $master} {
    fail "$name is [$old getName], not $master"
  }
  set new [$db findMaster $twin]
  if {$new eq "NULL"} {
    fail "no master $twin"
  }
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight] ||
      [mterm_names $new] ne [mterm_names $old]} {
    fail "$twin is not a twin of $master (size or pins differ)"
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  if {![$inst swapMaster $new]} {
    fail "swapMaster of $name to $twin refused"
  }
  $inst setPlacementStatus $status
  incr swapped
  regexp {_ASAP7_75t_(L|R)$} $master -> flavor
  dict incr by_flavor $flavor
}
note "swapped $swapped cells to SLVT ([dict get [dict merge {L 0 R 0} $by_flavor] L] from LVT, [dict get [dict merge {L 0 R 0} $by_flavor] R] from RVT)"

# Deliberate damage for tests/grade_round_fault.sh only: move one cell by a
# site, or strip one net's wire, so that the checks below are seen to fail.
if {[info exists ::env(M2L_GRADE_TEST_FAULT)] && $::env(M2L_GRADE_TEST_FAULT) ne ""} {
  lassign [split $::env(M2L_GRADE_TEST_FAULT) :] kind target
  note "test fault $kind on $target"
  if {$kind eq "move"} {
    set inst [$block findInst $target]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
  } elseif {$kind eq "wire"} {
    odb::dbWire_destroy [[$block findNet $target] getWire]
  }
}

# ----------------------------------------------------------------------------
# Nothing else changed
# ----------------------------------------------------------------------------
lassign [state] end_cells end_nets
set listed [dict create]
foreach {name master twin} $swaps {
  dict set listed $name $twin
}
set changed_cells 0
dict for {name entry} $start_cells {
  if {![dict exists $end_cells $name]} {
    fail "$name was removed"
  }
  set after [dict get $end_cells $name]
  if {[lrange $after 1 end] ne [lrange $entry 1 end]} {
    fail "$name moved or changed status: $entry -> $after"
  }
  set expected [expr {[dict exists $listed $name] ? [dict get $listed $name] : [lindex $entry 0]}]
  if {[lindex $after 0] ne $expected} {
    fail "$name is [lindex $after 0], expected $expected"
  }
  if {[lindex $after 0] ne [lindex $entry 0]} {
    incr changed_cells
  }
}
if {[dict size $end_cells] != [dict size $start_cells]} {
  fail "instance count changed: [dict size $start_cells] -> [dict size $end_cells]"
}
set changed_nets 0
dict for {name entry} $start_nets {
  if {![dict exists $end_nets $name] || [dict get $end_nets $name] ne $entry} {
    incr changed_nets
    puts "GRADE net changed: $name"
  }
}
if {$changed_nets || [dict size $end_nets] != [dict size $start_nets]} {
  fail "$changed_nets nets changed their pins or wires"
}
note "cells added 0, removed 0, moved 0, resized $changed_cells; nets rerouted 0 of [dict size $start_nets] (pins and wire digests equal)"

# No router runs in the round, so every net must keep its start wire
if {![design_is_routed]} {
  fail "the block has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

set report [open $::env(REPORTS_DIR)/grade_round.rpt w]
foreach line $report_lines { puts $report $line }
close $report
