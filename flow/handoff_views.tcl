# ============================================================================
# handoff_views.tcl  Netlists, abstract LEF and parasitics for hand-off
# ============================================================================

set odb_file     $::env(HANDOFF_ODB)
set out          $::env(HANDOFF_OUT)
set run          $::env(HANDOFF_RUN)
set platform_dir $::env(HANDOFF_PLATFORM)
set work         $out/work
file mkdir $work

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set dbu   [$tech getDbUnitsPerMicron]
puts "HANDOFF database $odb_file ($run)"

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "[um $x0] [um $y0] [um $x1] [um $y1]"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The logical netlist leaves out the cells without function, as the flow's
# own final netlist does. The physical one keeps every instance, because
# decaps hold devices that an LVS of the chip has to find.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 || [string match ENDCAP* [$master getType]]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/m2l.v
write_verilog -include_pwr_gnd $out/m2l_pg.v

# ----------------------------------------------------------------------------
# Keep-out from the database
# ----------------------------------------------------------------------------
# The keep-out is the routing obstruction that holds the die's northeast
# corner. Its layers are the ones left open to the chip in the abstract.
set keepout {}
set keepout_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
    continue
  }
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$keepout ne "" && $rect ne $keepout} {
    error "handoff: keep-out obstructions differ: [box_text $keepout] and [box_text $rect]"
  }
  set keepout $rect
  lappend keepout_layers [[$box getTechLayer] getName]
}
if {$keepout eq ""} {
  error "handoff: no routing obstruction at the northeast corner of $odb_file"
}

set placement_keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set placement_keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$placement_keepout eq ""} {
  error "handoff: no placement blockage at the northeast corner of $odb_file"
}

lassign $keepout x0 y0 x1 y1
puts [format "HANDOFF keep-out %s, %.3f x %.3f um, routing blocked on %s" [box_text $keepout] \
        [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] $keepout_layers]
puts "HANDOFF placement blockage [box_text $placement_keepout]"

# ----------------------------------------------------------------------------
# Abstract LEF, as OpenROAD writes it
# ----------------------------------------------------------------------------
# The routing obstructions are deleted in memory first, as the flow's final
# step does before it writes DEF. Left in, write_abstract_lef copies them into
# OBS and closes the keep-out. The shape-based abstract then shows what the
# block really draws, and is kept beside the views for comparison.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef $work/m2l_shapes.lef

# Layers that the block draws on, in the order of the shape-based OBS
set stream [open $work/m2l_shapes.lef]
set shape_lef [read $stream]
close $stream
set obs_start [string first "\n  OBS\n" $shape_lef]
if {$obs_start < 0} {
  error "handoff: no OBS section in $work/m2l_shapes.lef"
}
set used_layers {}
set shapes {}
set layer ""
foreach line [split [string range $shape_lef $obs_start end] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend used_layers $layer
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
    dict lappend shapes $layer [list [expr {round($a * $dbu)}] [expr {round($b * $dbu)}] \
                                    [expr {round($c * $dbu)}] [expr {round($d * $dbu)}]]
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Pieces of each rectangle outside the hole
proc subtract {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach rect $rects {
    if {![overlaps $rect $hole]} {
      lappend result $rect
      continue
    }
    lassign $rect x0 y0 x1 y1
    if {$hy0 > $y0} { lappend result [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend result [list $x0 $hy1 $x1 $y1] }
    set low  [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend result [list $x0 $low $hx0 $high] }
    if {$hx1 < $x1} { lappend result [list $hx1 $low $x1 $high] }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Layers open over the keep-out
# ----------------------------------------------------------------------------
# Base layers (implants) and the layers under the keep-out's routing
# obstruction are left open, each only if the block draws nothing there.
set open_layers {}
set closed_layers {}
foreach layer $used_layers {
  set tech_layer [$tech findLayer $layer]
  set base [expr {[$tech_layer getType] ni {ROUTING CUT}}]
  if {!$base && $layer ni $keepout_layers} {
    lappend closed_layers $layer
    continue
  }
  set inside 0
  foreach rect [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}] {
    incr inside [overlaps $rect $keepout]
  }
  if {$inside} {
    error "handoff: the block draws $inside shapes on $layer inside the keep-out"
  }
  lappend open_layers $layer
}
foreach layer $keepout_layers {
  if {$layer ni $open_layers && $layer in $used_layers} {
    error "handoff: $layer is blocked in the keep-out but not left open"
  }
}
puts "HANDOFF keep-out open on $open_layers, covered on $closed_layers"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Every layer that the block draws on is covered from edge to edge, less the
# keep-out where it is open, and less every pin shape, so that no OBS lies
# over a pin. Along an edge with pins the cover is split into the body and a
# strip as deep as the pins, to keep the rectangles few.
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set obs {}
foreach layer $used_layers {
  set rects [list $die_rect]
  set layer_pins [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}]
  set depth [dict create west 0 east 0 south 0 north 0]
  foreach pin $layer_pins {
    lassign $pin px0 py0 px1 py1
    if {$px0 == [$die xMin]} { dict set depth west  [expr {max([dict get $depth west], $px1 - $px0)}] }
    if {$px1 == [$die xMax]} { dict set depth east  [expr {max([dict get $depth east], $px1 - $px0)}] }
    if {$py0 == [$die yMin]} { dict set depth south [expr {max([dict get $depth south], $py1 - $py0)}] }
    if {$py1 == [$die yMax]} { dict set depth north [expr {max([dict get $depth north], $py1 - $py0)}] }
  }
  set strips {}
  dict for {edge size} $depth {
    if {$size == 0} {
      continue
    }
    lassign $die_rect dx0 dy0 dx1 dy1
    switch $edge {
      west  { set strip [list $dx0 $dy0 [expr {$dx0 + $size}] $dy1] }
      east  { set strip [list [expr {$dx1 - $size}] $dy0 $dx1 $dy1] }
      south { set strip [list $dx0 $dy0 $dx1 [expr {$dy0 + $size}]] }
      north { set strip [list $dx0 [expr {$dy1 - $size}] $dx1 $dy1] }
    }
    set rects [subtract $rects $strip]
    lappend strips $strip
  }
  lappend rects {*}$strips
  foreach pin $layer_pins {
    set rects [subtract $rects $pin]
  }
  if {$layer in $open_layers} {
    set rects [subtract $rects $keepout]
  }
  dict set obs $layer $rects
}

# ----------------------------------------------------------------------------
# Abstract LEF for hand-off
# ----------------------------------------------------------------------------
# Header and pins are write_abstract_lef's. The macro gets an origin and its
# symmetry (mirrors only, because the pins and straps follow the layers'
# preferred directions), and the OBS section is replaced.
set head [string range $shape_lef 0 $obs_start]
set size_line [lindex [regexp -inline -line {^\s*SIZE .*$} $head] 0]
if {$size_line eq ""} {
  error "handoff: no SIZE line in $work/m2l_shapes.lef"
}
set head [string map [list $size_line "$size_line\n  ORIGIN 0 0 ;\n  SYMMETRY X Y ;"] $head]

set stream [open $out/m2l.lef w]
puts $stream "# m2l abstract for chip integration, from $run ($odb_file)."
puts $stream "# Generated by flow/handoff_views.tcl: pins from write_abstract_lef, OBS rebuilt."
puts $stream "# OBS covers every layer that the block draws on, less the pin shapes."
puts $stream "# Keep-out for the chip's process and thermal monitor: [box_text $keepout],"
puts $stream "# open on $open_layers."
puts -nonewline $stream $head
puts $stream "  OBS"
set obs_count 0
dict for {layer rects} $obs {
  puts $stream "    LAYER $layer ;"
  foreach rect $rects {
    puts $stream "      RECT [box_text $rect] ;"
    incr obs_count
  }
}
puts $stream "  END"
puts $stream "END m2l"
puts $stream ""
puts $stream "END LIBRARY"
close $stream
puts "HANDOFF LEF $out/m2l.lef: [llength [$block getBTerms]] pins, $obs_count OBS rectangles on [dict size $obs] layers"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform has one set of extraction rules (model index 0), so one SPEF
# serves both timing corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/m2l.spef

set source [open $work/m2l.spef]
set target [open $out/m2l.spef w]
puts $target [gets $source]
puts $target "// m2l parasitics from $run ($odb_file), extracted by flow/handoff_views.tcl"
puts $target "// with OpenRCX and the platform's rcx_patterns.rules. The ASAP7 kit has one"
puts $target "// set of extraction rules, so this is the only extraction corner: the SS and"
puts $target "// FF timing models both use it, and no max-RC or min-RC variant exists."
fcopy $source $target
close $source
close $target
file delete $work/m2l.spef
puts "HANDOFF SPEF $out/m2l.spef"
