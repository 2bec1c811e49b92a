# ============================================================================
# eco_slew.tcl  Slew repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(M2L_FLOW_SDC)
set_propagated_clock [all_clocks]

set report_lines {}
proc note {line} {
  puts "SLEW $line"
  lappend ::report_lines $line
}

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
# The timing stage extracted this database in a session of its own. No
# extraction runs here, because it rewrites every net's wires and the router
# would then start from hundreds of thousands of violations.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
if {[file exists $::env(RESULTS_DIR)/5_4_eco_after.spef]} {
  set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# State of the start database
# ----------------------------------------------------------------------------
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
  if {[[$inst getMaster] isFiller]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The flow repairs slew on estimated wires, and the routed wires of a long
# net of many loads can still exceed the limit. The margin covers the gap
# between this extraction and sign-off's at each corner.
set margin $::env(M2L_SLEW_ECO_MARGIN)
set before [sta::max_slew_violation_count]
note "pins over the slew limit before repair: $before (extracted, no margin)"

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(M2L_FLOW)/groute.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

global_route -start_incremental
repair_design -slew_margin $margin -verbose
global_connect

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Cell changes
# ----------------------------------------------------------------------------
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
  if {$location ne [$inst getLocation]} { lappend moved $name }
}
note "cells added [llength $added], resized [llength $resized], moved [llength $moved] (fillers left out)"

# A block with nothing over the limit is written out as the router left it
if {[llength $added] == 0 && [llength $resized] == 0 && [llength $moved] == 0} {
  note "no repair needed: the routed database is kept"
  set report [open $::env(REPORTS_DIR)/5_5_slew.rpt w]
  foreach line $report_lines { puts $report $line }
  close $report
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_5_slew.odb
  file mtime $::env(RESULTS_DIR)/5_5_slew.odb [clock seconds]
  exit
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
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

set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} { incr unguided }
}
if {$unguided > 0} {
  error "SLEW: $unguided nets to route have no guides"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# On DRT-1231 (a pin that the kept wires leave without access) that pin's net
# loses its wires too, and the route runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_slew_drc.rpt -verbose 1 -droute_end_iter 64]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
set access_nets {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  if {$attempt >= 4 || ![string match "*DRT-1231*" $message]} {
    error "SLEW: detailed route failed: $message"
  }
  set log [open $::env(M2L_SLEW_ECO_LOG)]
  set text [read $log]
  close $log
  set found 0
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set split [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[lsearch -exact $access_nets [$net getName]] >= 0} continue
    lappend access_nets [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr found
  }
  if {$found == 0} {
    error "SLEW: DRT-1231 names no net that still has wires"
  }
  note "DRT-1231 in route attempt $attempt: wires of [llength $access_nets] nets removed in all"
}
note "nets rerouted [expr {[llength $rerouted] + [llength $access_nets]}], of which [llength $access_nets] after DRT-1231"

# ----------------------------------------------------------------------------
# Fill and output
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "SLEW: the block has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_5_slew.odb

set report [open $::env(REPORTS_DIR)/5_5_slew.rpt w]
foreach line $report_lines { puts $report $line }
close $report
foreach {name items} [list added $added resized $resized rerouted $rerouted] {
  set file [open $::env(REPORTS_DIR)/5_5_slew_$name.txt w]
  foreach item [lsort $items] { puts $file $item }
  close $file
}
