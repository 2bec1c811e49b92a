# ============================================================================
# round.tcl  Incremental ECO round on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(M2L_ECO_START) $::env(M2L_ECO_START_SDC)

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(M2L_FLOW_SDC)

set report_lines {}
proc note {line} {
  puts "ECO $line"
  lappend ::report_lines $line
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# No extraction runs in this session: extract_parasitics rewrites every
# net's wires in path order and drops the router's patch shapes, after which
# the router's first pass counted 437,420 violations for a one-net change.
# eco/slack.tcl extracts the start and the result, each in a session of its
# own.
proc slack_line {label} {
  return [format "%s: setup wns %.1f ps slow, tns %.1f ps; hold wns %.1f ps slow, %.1f ps fast; %d setup and %d hold endpoints failing" \
            $label \
            [worst_slack -corner slow -max] \
            [total_negative_slack -corner slow -max] \
            [worst_slack -corner slow -min] \
            [worst_slack -corner fast -min] \
            [sta::endpoint_violation_count max] \
            [sta::endpoint_violation_count min]]
}

# ----------------------------------------------------------------------------
# State of the start database
# ----------------------------------------------------------------------------
proc is_filler {inst} {
  return [[$inst getMaster] isFiller]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Edit and legalization
# ----------------------------------------------------------------------------
# Only new and resized cells move: every other cell is locked around the
# legalization and set back to PLACED after it.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(M2L_FLOW)/groute.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

global_route -start_incremental
if {$::env(M2L_ECO_MODE) eq "function"} {
  source $::env(M2L_ECO)/edit_function.tcl
}
global_connect
legalize
global_route -end_incremental

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]

if {$::env(M2L_ECO_MODE) eq "function"} {
  # After a netlist edit the incremental global route keeps routes only for
  # the nets that it routed, so its parasitics would read the rest of the
  # block as unloaded. The new paths are judged on placement parasitics
  # instead, and the 1.0 cells are not repaired: on these parasitics a few
  # 1.0 paths read up to 5 ps short of hold that sign-off passes.
  estimate_parasitics -placement
  note [slack_line "slack after the edit, placement parasitics"]
  report_checks -path_delay min -group_path_count 5 -path_group pclk -format end
  report_checks -path_delay max -group_path_count 5 -path_group pclk -format end
} else {
  estimate_parasitics -global_routing
  note [slack_line "slack before repair, global route"]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(M2L_ECO_HOLD_MARGIN) -verbose
  global_connect
  legalize
  global_route -end_incremental
  estimate_parasitics -global_routing
  note [slack_line "slack after repair, global route"]
}

# ----------------------------------------------------------------------------
# Cell changes
# ----------------------------------------------------------------------------
set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
  if {$location ne [$inst getLocation]} { lappend moved $name }
}
set removed {}
foreach name [dict keys $start_cells] {
  if {![dict exists $present $name]} { lappend removed $name }
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# A net whose pins changed or moved loses its wires and gets a new route. Every
# other net keeps its wires, which the router leaves alone in its first passes.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "nets whose pins changed or moved: [llength $rerouted]"

# Every net that lost its wires needs guides for the router
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} { incr unguided }
}
note "nets to route without guides: $unguided"
if {$unguided > 0} {
  error "ECO: $unguided nets to route have no guides"
}

# ----------------------------------------------------------------------------
# Hand-over to the route
# ----------------------------------------------------------------------------
# The detailed route runs in sessions of its own (eco/route.tcl, started by
# eco/route.sh), each from this database. In run 44 the route was tried again
# in the session whose detailed_route had stopped on DRT-1231, and the third
# attempt ended at 1,277 violations, on nets that the edit did not touch,
# that no later pass changed.
write_db $::env(RESULTS_DIR)/5_eco_edit.odb

note "cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved] (fillers left out)"

set report [open $::env(REPORTS_DIR)/eco_round.rpt w]
foreach line $report_lines { puts $report $line }
close $report

proc write_list {name items} {
  set file [open $::env(REPORTS_DIR)/$name w]
  foreach item [lsort $items] { puts $file $item }
  close $file
}
write_list eco_cells_added.txt $added
write_list eco_cells_removed.txt $removed
write_list eco_cells_resized.txt $resized
write_list eco_cells_moved.txt $moved
write_list eco_nets_edit.txt $rerouted
