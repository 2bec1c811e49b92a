# ============================================================================
# route.tcl  Detailed route of an ECO round, one attempt a session
# ============================================================================
# Reads the round's edited database (5_eco_edit.odb, eco/round.tcl), removes
# the wires of the nets of the pins in eco_pins_access.txt, and routes. The
# router can stop with DRT-1231 on a pin of a net that the edit did not
# touch; eco/route.sh then adds that pin to the list and starts a new
# session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_edit.odb $::env(M2L_ECO_START_SDC)
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]

proc read_list {path} {
  if {![file exists $path]} { return {} }
  set file [open $path]
  set items [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $items ""]
}

# Pins named by DRT-1231 in earlier attempts (eco/route.sh): their nets lose
# their wires too
set access_nets {}
foreach pin [read_list $::env(REPORTS_DIR)/eco_pins_access.txt] {
  set split [string last "/" $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO: the instance of pin $pin is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: pin $pin has no net"
  }
  set net [$iterm getNet]
  if {[lsearch -exact $access_nets [$net getName]] >= 0} continue
  lappend access_nets [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set file [open $::env(REPORTS_DIR)/eco_nets_access.txt w]
foreach name [lsort $access_nets] { puts $file $name }
close $file
puts "ECO route: wires of [llength $access_nets] further nets removed"

set drc $::env(REPORTS_DIR)/eco_drc.rpt
file delete -force $drc
detailed_route -output_drc $drc -verbose 1 -droute_end_iter 64 -or_seed $::env(OR_SEED)

# The router's own count after its last pass must be zero
set markers 0
if {[file exists $drc]} {
  set file [open $drc]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}
if {$markers > 0} {
  error "ECO: detailed route ended with $markers violations ($drc)"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "ECO: the block has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(M2L_ECO_START_ROUTE_SDC) $::env(RESULTS_DIR)/5_route.sdc

# Record: the nets of the edit and those that lost their wires after DRT-1231
set rerouted [read_list $::env(REPORTS_DIR)/eco_nets_edit.txt]
foreach name $access_nets {
  if {[lsearch -exact $rerouted $name] < 0} { lappend rerouted $name }
}
set file [open $::env(REPORTS_DIR)/eco_nets_rerouted.txt w]
foreach name [lsort $rerouted] { puts $file $name }
close $file
set file [open $::env(REPORTS_DIR)/eco_round.rpt a]
puts $file "nets rerouted [llength $rerouted], of which [llength $access_nets] after DRT-1231"
puts $file "detailed route: 0 violations"
close $file
puts "ECO nets rerouted [llength $rerouted], of which [llength $access_nets] after DRT-1231"
