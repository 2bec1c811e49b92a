# ============================================================================
# eco.tcl  Timing repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(M2L_FLOW_SDC)

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc summary {label} {
  set line [format "ECO %s: setup wns %.1f ps, tns %.1f ps, %d endpoints failing;\
 hold wns %.1f ps slow, %.1f ps fast, %d endpoints failing" $label \
              [worst_slack -corner slow -max] \
              [total_negative_slack -corner slow -max] \
              [sta::endpoint_violation_count max] \
              [worst_slack -corner slow -min] \
              [worst_slack -corner fast -min] \
              [sta::endpoint_violation_count min]]
  puts $line
  return $line
}

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} { incr count }
  }
  return $count
}

extract 5_4_eco_before
set before [summary before]
set cells_before [cell_count]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The stage repairs only when the routed block misses setup at the slow
# corner or hold at either corner. The repair itself aims at the flow's
# margins. A block that meets timing is written out unchanged, so that its
# routing stays as the router left it.
set setup_wns [worst_slack -corner slow -max]
set hold_wns  [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
set needed [expr {$setup_wns < 0.0 || $hold_wns < 0.0 || [info exists ::env(M2L_ECO_FORCE)]}]
puts [format "ECO repair %s: setup wns %.1f ps, hold wns %.1f ps" \
        [expr {$needed ? "needed" : "not needed"}] $setup_wns $hold_wns]

if {$needed} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  repair_timing_helper

  # Only new and resized cells move in legalization.
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state $name] && [dict get $state $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
  puts "ECO $changed cells new or resized"

  # The router does not keep the existing wires of a routed block: on flow run
  # 13 its first pass over the block began with 440,934 violations after only
  # 8 nets had been cleared. So every signal wire is removed and the block is
  # routed again from a fresh global route with the flow's settings.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  source $::env(M2L_FLOW)/groute.tcl
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt -verbose

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
  detailed_route {*}$route_args

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  if {![design_is_routed]} {
    error "ECO: the block has unrouted nets"
  }

  # Written ahead of extraction, which stores its segments in the database
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  extract 5_4_eco_after
} else {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
}

set after [summary after]

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $report $before
puts $report $after
puts $report "ECO cells (fillers left out): $cells_before before, [cell_count] after"
close $report
