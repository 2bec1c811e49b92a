# Fault test of eco/route.tcl's end check: the flow's commands are replaced
# by stand-ins, detailed_route writes a report with $::env(STAND_IN_MARKERS)
# violations, and the script must stop unless that count is zero.
proc load_design {args} {}
proc detailed_route {args} {
  set drc [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  set file [open $drc w]
  for {set i 0} {$i < $::env(STAND_IN_MARKERS)} {incr i} {
    puts $file "violation type: Metal Spacing"
    puts $file "\tsrcs: net:a net:VDD"
  }
  close $file
}
foreach name {filler_placement check_placement global_connect write_db} {
  proc $name {args} {}
}
proc design_is_routed {} { return 1 }
namespace eval ord { proc get_db_block {} { return stand_in_block } }
rename source real_source
proc source {path} {
  if {[string match */load.tcl $path] || [string match */fastroute.tcl $path]} return
  uplevel 1 [list real_source $path]
}
if {[catch {real_source $::env(ROUTE_TCL)} message]} {
  puts "ROUTE_TCL stopped: $message"
  exit 1
}
puts "ROUTE_TCL ended"
exit 0
