# ============================================================================
# edit_function.tcl  Changed cones copied into the routed block
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Cones of the patched netlist
# ----------------------------------------------------------------------------
set eco_nets      {}
set eco_cells     {}
set eco_registers {}
set eco_endpoints {}

proc eco_net {name} { lappend ::eco_nets $name }
proc eco_cell {name master pins} { lappend ::eco_cells [list $name $master $pins] }
proc eco_register {name master clock pins} { lappend ::eco_registers [list $name $master $clock $pins] }
proc eco_endpoint {target source} { lappend ::eco_endpoints [list $target $source] }

source $::env(M2L_ECO_CONES)
puts "ECO cones: [llength $eco_cells] cells, [llength $eco_registers] new registers,\
 [llength $eco_endpoints] endpoints"

set new_insts {}
set removed_insts {}
set old_nets {}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
set net_map [dict create]
set index 0
foreach name $eco_nets {
  dict set net_map $name [odb::dbNet_create $block "eco1_net$index"]
  incr index
}

# The database escapes the brackets of bus bits in instance names.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  lappend ::new_insts $inst
  return $inst
}

proc output_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "eco1_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# An input port is joined behind its input buffer and any hold buffer that the
# flow put in line with it. A port that had no load gets an input buffer.
set port_inputs [dict create]
proc port_net {name} {
  if {[dict exists $::port_inputs $name]} {
    return [dict get $::port_inputs $name]
  }
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: no port $name"
  }
  set net [$bterm getNet]
  if {[llength [sinks $net]] == 0} {
    set label [string map {[ _ ] ""} $name]
    set buffer [new_inst BUFx2_ASAP7_75t_L "eco1_input_$label"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block "eco1_input_net_$label"]
    [$buffer findITerm Y] connect $net
  } else {
    while {[llength [set loads [sinks $net]]] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set net [output_of [[[lindex $loads 0] getInst] findITerm Y]]
    }
  }
  dict set ::port_inputs $name $net
  return $net
}

set ties [dict create]
proc tie_net {value} {
  if {![dict exists $::ties $value]} {
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set pin    [expr {$value ? "H" : "L"}]
    set inst [new_inst $master "eco1_tie$value"]
    set net [odb::dbNet_create $::block "eco1_tie${value}_net"]
    [$inst findITerm $pin] connect $net
    dict set ::ties $value $net
  }
  return [dict get $::ties $value]
}

proc resolve {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    net {
      return [dict get $::net_map $name]
    }
    register -
    macro {
      set inst [$::block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "ECO: start point $name is not in the database"
      }
      return [output_of [$inst findITerm $pin]]
    }
    port {
      return [port_net $name]
    }
    const {
      return [tie_net $name]
    }
  }
  error "ECO: unknown reference $reference"
}

proc connect_pins {inst pins} {
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: [$inst getName] has no pin $pin"
    }
    $iterm connect [resolve $reference]
  }
}

# ----------------------------------------------------------------------------
# New registers and cells
# ----------------------------------------------------------------------------
# Every flop of the block is an SDFH scan flop of the synthesized flop's
# drive and threshold, under the synthesized name.
set new_registers {}
foreach item [lsort -index 0 $eco_registers] {
  lassign $item name master clock pins
  if {$clock ne "pclk"} {
    error "ECO: new register $name is clocked from '$clock', not from pclk"
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    error "ECO: new register $name is a $master, which has no scan twin"
  }
  set inst [new_inst SDFHx${drive}_ASAP7_75t_$flavour [db_name $name]]
  lappend new_registers $inst
}
foreach item [lsort -index 0 $eco_registers] {
  lassign $item name master clock pins
  connect_pins [$block findInst [db_name $name]] $pins
}

set index 0
foreach item [lsort -index 0 $eco_cells] {
  lassign $item name master pins
  set inst [new_inst $master "eco1_cell$index"]
  connect_pins $inst $pins
  incr index
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# A changed output port keeps its output buffer, whose input moves to the new
# cone.
foreach item $eco_endpoints {
  lassign $item target source
  set net [resolve $source]
  lassign $target kind name pin
  if {$kind eq "register"} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "ECO: endpoint register $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
  } elseif {$kind eq "port"} {
    set port_driver [driver [[$block findBTerm $name] getNet]]
    if {$port_driver eq "" || ![is_buffer [$port_driver getInst]]} {
      error "ECO: output port $name has no output buffer"
    }
    set iterm [[$port_driver getInst] findITerm A]
  } else {
    error "ECO: unknown endpoint $target"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne $net} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Dead gates of the old cones
# ----------------------------------------------------------------------------
proc removable {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential] \
                  && ![string match ICG* [$master getName]] && ![string match "eco1_*" [$inst getName]]}]
}

set work $old_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [sinks $net]] || [llength [$net getBTerms]]} continue
  set source [driver $net]
  if {$source eq ""} continue
  set inst [$source getInst]
  if {![removable $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend work [$iterm getNet]
    }
  }
  lappend removed_insts [$inst getName]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "ECO swept [llength $removed_insts] cells of the old cones"

# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells and pins it connects to, found
# by a few rounds of averaging, and is legalized afterwards.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set apb_x 0
set apb_y 0
set apb_count 0
foreach inst [$block getInsts] {
  if {[string match "u_apb/*" [$inst getName]] && [$inst isPlaced]} {
    lassign [centre $inst] x y
    incr apb_x $x
    incr apb_y $y
    incr apb_count
  }
}
set apb_x [expr {$apb_x / $apb_count}]
set apb_y [expr {$apb_y / $apb_count}]

set position [dict create]
foreach inst $new_insts {
  dict set position [$inst getName] [list $apb_x $apb_y]
}

proc anchor {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::position [$inst getName]]} {
    return [dict get $::position [$inst getName]]
  }
  if {![$inst isPlaced]} { return "" }
  return [centre $inst]
}

for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set point [anchor $other]
        if {$point eq ""} continue
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock and scan enable of the new flops
# ----------------------------------------------------------------------------
# New flops join the leaf nets of the pclk tree that clock the APB unit, the
# nearest leaf first, with at most 5 new flops a leaf.
set leaves [dict create]
set enables [dict create]
foreach inst [$block getInsts] {
  if {![string match "u_apb/*" [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $new_registers $inst] >= 0} continue
  set clock [[$inst findITerm CLK] getNet]
  set leaf_driver [driver $clock]
  if {$leaf_driver eq ""} continue
  dict set leaves [$clock getName] [centre [$leaf_driver getInst]]
  dict lappend enables [$clock getName] [[$inst findITerm SE] getNet]
}
if {[dict size $leaves] == 0} {
  error "ECO: no pclk leaf net found in the APB unit"
}
set taken [dict create]
foreach name [dict keys $leaves] { dict set taken $name 0 }

foreach inst $new_registers {
  lassign [dict get $position [$inst getName]] x y
  set best ""
  set best_distance 0
  foreach {name point} $leaves {
    if {[dict get $taken $name] >= 5} continue
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: every pclk leaf has taken its share of new flops"
  }
  dict incr taken $best
  [$inst findITerm CLK] connect [$block findNet $best]
  [$inst findITerm SE] connect [lindex [dict get $enables $best] 0]
}
puts "ECO new flops by pclk leaf: $taken"

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
# The new flops are appended to the pclk chain ahead of scan_out[16], nearest
# first, so that the chain still ends on no synchronizer.
set out_buffer [driver [[$block findBTerm {scan_out[16]}] getNet]]
if {$out_buffer eq "" || ![is_buffer [$out_buffer getInst]]} {
  error "ECO: scan_out\[16\] has no output buffer"
}
set out_input [[$out_buffer getInst] findITerm A]
set tail_net [$out_input getNet]
set tail [driver $tail_net]
while {$tail ne "" && [is_buffer [$tail getInst]]} {
  set tail [driver [[[$tail getInst] findITerm A] getNet]]
}
if {$tail eq "" || ![string match SDFH* [[[$tail getInst] getMaster] getName]]} {
  error "ECO: the pclk chain does not end on a scan flop"
}
set point [centre [$tail getInst]]
set remaining $new_registers
set previous_net $tail_net
while {[llength $remaining]} {
  set best 0
  set best_distance -1
  for {set index 0} {$index < [llength $remaining]} {incr index} {
    lassign [dict get $position [[lindex $remaining $index] getName]] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set inst [lindex $remaining $best]
  set remaining [lreplace $remaining $best $best]
  [$inst findITerm SI] connect $previous_net
  set previous_net [output_of [$inst findITerm QN]]
  set point [dict get $position [$inst getName]]
}
$out_input disconnect
$out_input connect $previous_net

# ----------------------------------------------------------------------------
# Initial places
# ----------------------------------------------------------------------------
# Input buffers of newly read ports go beside their pins, every other new cell
# to its target. Legalization follows in the round.
set core [$block getCoreArea]
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set file [open $::env(REPORTS_DIR)/eco_edit.rpt w]
puts $file "cells copied [llength $eco_cells], new registers [llength $new_registers], new cells in all [llength $new_insts]"
puts $file "cells swept from the old cones [llength $removed_insts]"
foreach name [lsort $removed_insts] { puts $file "swept $name" }
foreach inst $new_registers { puts $file "register [$inst getName] clock [[[$inst findITerm CLK] getNet] getName]" }
close $file
