# ============================================================================
# power_sources.tcl  Feed points of the bump plan on the M9 straps
# ============================================================================

# Run from the project root:
#   openroad -no_init -exit scripts/power_sources.tcl
# M2L_SOURCES_ODB names the database. The lines printed are the [power]
# sources of signoff/m2l.toml. With M2L_SOURCES_DIR set, each rail's points
# are also written there as NET.points, one "x y" pair a line, for
# scripts/ir_split.tcl. M2L_BUMP_PAD and M2L_BUMP_ARRAY change the pad size
# and the arrangement for trials of the drop.

set odb_file [expr {[info exists ::env(M2L_SOURCES_ODB)] ? $::env(M2L_SOURCES_ODB)
                    : "build/flow/results/asap7/m2l/base/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Bump plan
# Each rail has its bumps on a 50 um square grid, and the two grids are offset
# by 25 um in x, so that the columns alternate between the rails and each
# rail gets the same count. The array is centred on the die. A bump lands on
# the nearest M9 strap of its net as one feed point, which overstates the
# drop under a real pad that lands on several straps. M2L_BUMP_PAD gives a
# pad of that width, whose contacts are modelled as points at the rail pitch
# along every strap of the net under it, for comparison only.
set pitch     50.0
set row_pitch 25.0
set pad       [expr {[info exists ::env(M2L_BUMP_PAD)] ? $::env(M2L_BUMP_PAD) : 0.0}]
set array     [expr {[info exists ::env(M2L_BUMP_ARRAY)] ? $::env(M2L_BUMP_ARRAY) : "columns"}]
set step      2.7

proc straps {block net_name} {
  set found {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $found
}

# Bump centres of one rail
proc bumps {array index die_width die_height pitch row_pitch pad} {
  set centres {}
  if {$array eq "rows"} {
    set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
    set rows    [expr {int(floor(($die_height - $pad) / $row_pitch)) + 1}]
    set rows    [expr {$rows - $rows % 2}]
    set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
    set y0 [expr {($die_height - ($rows - 1) * $row_pitch) / 2.0}]
    for {set row $index} {$row < $rows} {incr row 2} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $row_pitch}]]
      }
    }
  } elseif {$array eq "columns"} {
    set columns [expr {int(floor(($die_width - $pad) / $row_pitch)) + 1}]
    set columns [expr {$columns - $columns % 2}]
    set rows    [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
    set x0 [expr {($die_width - ($columns - 1) * $row_pitch) / 2.0}]
    set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column $index} {$column < $columns} {incr column 2} {
        lappend centres [list [expr {$x0 + $column * $row_pitch}] [expr {$y0 + $row * $pitch}]]
      }
    }
  } else {
    error "unknown bump array $array"
  }
  return $centres
}

set half [expr {$pad / 2.0}]
foreach {net index} {VDD 0 VSS 1} {
  set boxes [straps $block $net]
  if {[llength $boxes] == 0} {
    puts stderr "no M9 straps on $net"
    exit 1
  }
  set points {}
  set count 0
  foreach centre [bumps $array $index $die_width $die_height $pitch $row_pitch $pad] {
    lassign $centre bx by
    set landed 0
    set nearest 1e9
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set nearest [expr {min($nearest, abs(($x0 + $x1) / 2.0 - $bx))}]
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      if {abs($x - $bx) > max($half, $nearest + 1e-6)} continue
      set first [expr {max($by - $half + $step / 2.0, $y0 + 1.0)}]
      set last  [expr {min($by + $half - $step / 2.0, $y1 - 1.0)}]
      if {$pad <= $step} { set first $by; set last $by }
      for {set y $first} {$y <= $last + 1e-6} {set y [expr {$y + $step}]} {
        lappend points [list $x $y]
        incr landed
      }
    }
    if {$landed == 0} {
      puts stderr "bump of $net at $bx $by lands on no M9 strap"
      exit 1
    }
    incr count
  }
  if {[info exists ::env(M2L_SOURCES_DIR)]} {
    set file [open $::env(M2L_SOURCES_DIR)/$net.points w]
    foreach point $points { puts $file [format "%.3f %.3f" {*}$point] }
    close $file
  }
  set text {}
  foreach point $points { lappend text [format {["M9", %.3f, %.3f]} {*}$point] }
  puts stderr "$net: $count bumps, [llength $points] points"
  puts "sources.$net = \[[join $text {, }]\]"
}
