# ============================================================================
# window_cells.tcl  Instances and pins in drc windows of a database
# ============================================================================
# openroad -no_init -exit scripts/window_cells.tcl with M2L_WINDOWS_ODB and
# M2L_WINDOWS ("COLUMN,ROW ...", from the southwest) set

read_db $::env(M2L_WINDOWS_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Window grid
# Same grid as scripts/drc_windows.py: about 10 um windows over the die.
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / $scale}]
set height [expr {([$die yMax] - [$die yMin]) / $scale}]
set columns [expr {int(ceil($width / 10.0))}]
set rows [expr {int(ceil($height / 10.0))}]
set pitch_x [expr {$width / $columns}]
set pitch_y [expr {$height / $rows}]
puts [format "grid %d x %d, pitch %.3f x %.3f um" $columns $rows $pitch_x $pitch_y]

foreach window $::env(M2L_WINDOWS) {
  if {![regexp {^(\d+),(\d+)$} $window -> column row] || $column >= $columns || $row >= $rows} {
    puts stderr "window_cells: bad window $window"
    exit 1
  }
  set left [expr {round($column * $pitch_x * $scale) + [$die xMin]}]
  set bottom [expr {round($row * $pitch_y * $scale) + [$die yMin]}]
  set right [expr {round(($column + 1) * $pitch_x * $scale) + [$die xMin]}]
  set top [expr {round(($row + 1) * $pitch_y * $scale) + [$die yMin]}]
  puts ""
  puts [format "WINDOW (%s) %.3f %.3f %.3f %.3f" $window \
          [expr {$left / $scale}] [expr {$bottom / $scale}] [expr {$right / $scale}] [expr {$top / $scale}]]

  # Instances overlapping the window
  array unset masters
  set macros {}
  set logic {}
  set total 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    incr total
    set master [$inst getMaster]
    incr masters([$master getName])
    if {[$master isBlock]} {
      lappend macros "[$inst getName] ([$master getName])"
    } elseif {![string match "*FILLER*" [$master getName]] && ![string match "TAPCELL*" [$master getName]] \
                && ![string match "DECAP*" [$master getName]]} {
      lappend logic [$inst getName]
    }
  }
  puts "instances: $total, of which logic cells: [llength $logic], macros: [llength $macros]"
  foreach name [lsort [array names masters]] {
    puts [format "  %-36s %5d" $name $masters($name)]
  }
  foreach macro $macros {
    puts "  macro $macro"
  }
  foreach name [lsort $logic] {
    puts "  cell $name"
  }

  # Block pins in the window
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        lappend pins [$bterm getName]
        break
      }
    }
  }
  puts "block pins: [llength $pins]"
  foreach name [lsort -dictionary $pins] {
    puts "  pin $name"
  }
}
