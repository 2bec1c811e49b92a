# ============================================================================
# macro_boxes.tcl  Macro and placement blockage outlines of a database
# ============================================================================
# openroad -no_init -exit scripts/macro_boxes.tcl with M2L_BOXES_ODB set

read_db $::env(M2L_BOXES_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc box_line {kind name box} {
  global scale
  puts [format "BOX %-9s %-48s %10.3f %10.3f %10.3f %10.3f" $kind $name \
          [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
          [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    box_line macro [$inst getName] [$inst getBBox]
  }
}
set number 0
foreach blockage [$block getBlockages] {
  box_line blockage blockage$number [$blockage getBBox]
  incr number
}
