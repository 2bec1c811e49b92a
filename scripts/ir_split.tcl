# ============================================================================
# ir_split.tcl  Static drop of one rail, split by layer group (diagnostic)
# ============================================================================

# Run from the project root:
#   M2L_IR_ODB=build/run13/6_final.odb M2L_IR_POWER=.../power/instances.tsv \
#   M2L_IR_NET=VSS [M2L_IR_IDEAL="M8 V8 M9"] [M2L_IR_SOURCES=file] \
#   openroad -no_init -threads 1 -exit scripts/ir_split.tcl
#
# A diagnostic for the run records, not a sign-off check: it solves the same
# kind of static drop as the sign-off drop check (OpenROAD's
# analyze_power_grid, instance power of a sign-off power run, feed points on
# the M9 straps), and lets a group of layers be made ideal (M2L_IR_IDEAL, a
# resistance of 1e-6 ohm a square), so that the drop that each group carries
# can be read as the difference. The layer resistances are those that the
# sign-off drop check applied in flow run 13 (ohm a square for metals, ohm a
# cut for vias), copied from its script. The feed points come from
# signoff/m2l.toml, or from M2L_IR_SOURCES (one "x y" pair a line, in um, for
# the net named). Each point becomes a square of its strap's width, as in the
# sign-off check. The last line is
#   IR_SPLIT net=NET ideal={..} worst_mv=.. worst_pct=.. average_mv=.. at=INST (x, y)

foreach name {M2L_IR_ODB M2L_IR_POWER M2L_IR_NET} {
  if {![info exists ::env($name)]} { puts stderr "ir_split: $name is not set"; exit 1 }
}
set net_name $::env(M2L_IR_NET)
set ideal [expr {[info exists ::env(M2L_IR_IDEAL)] ? $::env(M2L_IR_IDEAL) : ""}]
set volts 0.7
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
          M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}

read_db $::env(M2L_IR_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $net_name]
if {$net eq "NULL"} { puts stderr "ir_split: no net $net_name"; exit 1 }

dict for {layer value} $ohms {
  if {[lsearch -exact $ideal $layer] >= 0} { set value 1e-6 }
  [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# Instance power, from a sign-off power table (instances.tsv) or from the
# drop check's own script of that run (ir/NET.tcl), whose figures also hold
# the power that the sign-off check adds to each macro
set watts [dict create]
set file [open $::env(M2L_IR_POWER)]
if {[string match *.tcl $::env(M2L_IR_POWER)]} {
  set text [read $file]
  if {![regexp -line {^set ::so::watts \[list (.*)\]$} $text -> list]} {
    puts stderr "ir_split: no power list in $::env(M2L_IR_POWER)"; exit 1
  }
  foreach {name value} $list { dict set watts $name $value }
} else {
  gets $file header
  if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] 5] ne "total_w"} {
    puts stderr "ir_split: unexpected header in $::env(M2L_IR_POWER)"; exit 1
  }
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} { puts stderr "ir_split: unparsed line: $line"; exit 1 }
    dict set watts [lindex $fields 0] [lindex $fields 5]
  }
}
close $file
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr matched
  }
}
if {$matched < 0.95 * [dict size $watts]} {
  puts stderr "ir_split: only $matched of [dict size $watts] instances matched"; exit 1
}

# Feed points
set points {}
if {[info exists ::env(M2L_IR_SOURCES)]} {
  set file [open $::env(M2L_IR_SOURCES)]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    if {[llength $line] != 2} { puts stderr "ir_split: unparsed source line: $line"; exit 1 }
    lappend points $line
  }
  close $file
} else {
  set file [open signoff/m2l.toml]
  set text [read $file]
  close $file
  if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $text -> list]} {
    puts stderr "ir_split: no sources.$net_name in signoff/m2l.toml"; exit 1
  }
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] { lappend points [list $x $y] }
}
if {[llength $points] == 0} { puts stderr "ir_split: no feed points"; exit 1 }

# Each point becomes a square of the width of the M9 strap under it
set m9 [$tech findLayer M9]
set boxes {}
foreach point $points {
  lassign $point x y
  set dx [ord::microns_to_dbu $x]
  set dy [ord::microns_to_dbu $y]
  set found ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      if {[$box xMin] <= $dx && $dx <= [$box xMax] && [$box yMin] <= $dy && $dy <= [$box yMax]} {
        set found $box
        break
      }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} { puts stderr "ir_split: point $x $y lies on no M9 strap of $net_name"; exit 1 }
  set half [expr {min([$found getDX], [$found getDY]) / 2}]
  lappend boxes [list [expr {$dx - $half}] [expr {$dy - $half}] [expr {$dx + $half}] [expr {$dy + $half}]]
}

# The pins become plain wires, and the feed points become the pins
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_split_source] }
set pin [odb::dbBPin_create $port]
foreach box $boxes { odb::dbBox_create $pin $m9 {*}$box }
$pin setPlacementStatus FIRM

set stem [expr {[info exists ::env(M2L_IR_OUT)] ? $::env(M2L_IR_OUT) : "ir_split_$net_name"}]
analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv

# Worst and average drop over the instance terminals
set file [open $stem.voltage.csv]
gets $file
set worst 0.0
set worst_at ""
set sum 0.0
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line ,] inst terminal layer x y voltage
  set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
  set sum [expr {$sum + $drop}]
  incr count
  if {$drop > $worst} { set worst $drop; set worst_at "$inst ($x, $y)" }
}
close $file
if {$count == 0} { puts stderr "ir_split: empty voltage file"; exit 1 }
puts [format "IR_SPLIT net=%s ideal={%s} points=%d worst_mv=%.2f worst_pct=%.3f average_mv=%.2f at=%s" \
        $net_name $ideal [llength $points] [expr {$worst * 1000}] [expr {$worst / $volts * 100}] \
        [expr {$sum / $count * 1000}] $worst_at]

# Network for scripts/ir_layers.py. write_pg_spice stops with an error after
# the resistors (map::at) in this OpenROAD build, so only the resistors are
# used, and the feed points are written beside them.
if {[info exists ::env(M2L_IR_SPICE)]} {
  set file [open $stem.sources w]
  foreach box $boxes { puts $file $box }
  close $file
  if {[catch {write_pg_spice -net $net_name $stem.sp} message]} {
    puts "ir_split: write_pg_spice stopped: $message"
  }
}
