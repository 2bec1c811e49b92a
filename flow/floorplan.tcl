# ============================================================================
# floorplan.tcl  Frozen outline, northeast keep-out
# ============================================================================

# Sourced before the stock floorplan step, which builds the rows and tracks
# from DIE_AREA and CORE_AREA set here. The keep-out is created first, so the
# tap step cuts the rows under it.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core was fixed at RTL freeze (1.4:1 at 54 % of the frozen synthesis) and
# is kept for every later netlist, so that the pins, grid and bump plan stay.
# The die adds a margin of four rows.
set site_width 0.054
set row_height 0.27
set margin     1.08
lassign $::env(M2L_CORE_SIZE) core_width core_height
set die_width  [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "OUTLINE cells %.1f um2 + macros %.1f um2 = %.1f um2, die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um at %.1f %%" \
        $cell_area $macro_area [expr {$cell_area + $macro_area}] $die_width $die_height \
        [expr {$die_width / $die_height}] $core_width $core_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Northeast keep-out
# ----------------------------------------------------------------------------
# A quarter of the die width by a third of its height for the process and
# thermal monitor: a hard placement blockage, and a routing blockage on M1 to
# M5 that holds for every net, supply included.
set keepout_x [expr {round(0.75 * $die_width / $site_width) * $site_width}]
set keepout_y [expr {$margin + round((2.0 * $die_height / 3.0 - $margin) / $row_height) * $row_height}]

set x0 [ord::microns_to_dbu $keepout_x]
set y0 [ord::microns_to_dbu $keepout_y]
set x1 [ord::microns_to_dbu $die_width]
set y1 [ord::microns_to_dbu $die_height]

foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}

# The supply rail on the keep-out's lower edge is cut by the routing
# blockage, so the row below it is closed to cells as well.
odb::dbBlockage_create $block $x0 [ord::microns_to_dbu [expr {$keepout_y - $row_height}]] $x1 $y1

puts [format "KEEPOUT %.3f %.3f %.3f %.3f" $keepout_x $keepout_y $die_width $die_height]
