# ============================================================================
# paths_image.tcl  Failing paths of the grade on the layout
# ============================================================================

# Run from the project root after make m2l_1100-paths; the GUI opens off
# screen for the picture:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -exit grade/paths_image.tcl
# M2L_PATHS_CELLS names the cells file of a setup session, and M2L_IMAGE the
# picture. The cells of each class take one highlight colour.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file   [setting M2L_IMAGE_ODB build/flow/results/asap7/m2l/eco1/6_final.odb]
set cells_file [setting M2L_PATHS_CELLS build/m2l_1100/paths/failing/cells_func_SS.tsv]
set image_file [file normalize [setting M2L_IMAGE build/m2l_1100/paths/m2l_1100_paths.png]]

foreach file [list $odb_file $cells_file] {
  if {![file exists $file]} {
    puts "IMAGE FAIL $file is missing"
    exit 1
  }
}

# Highlight groups: 0 macro_to_macro, 1 port_to_gate, 2 reset_to_gate,
# 3 broadcast_address, 4 other
set group [dict create macro_to_macro 0 port_to_gate 1 reset_to_gate 2 broadcast_address 3 other 4]
set handle [open $cells_file]
gets $handle header
set cells {}
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name master twin output class
  if {![dict exists $group $class]} {
    puts "IMAGE FAIL $name has no class in $cells_file"
    exit 1
  }
  lappend cells $name [dict get $group $class]
}
close $handle

proc draw_paths {image_file cells} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set missing 0
  foreach {name colour} $cells {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      incr missing
      continue
    }
    gui::highlight_inst $name $colour
  }
  if {$missing} {
    puts "IMAGE FAIL $missing cells not in the database"
    exit 1
  }
  save_image -width 1000 $image_file
}

read_db $odb_file
gui::show "draw_paths $image_file {$cells}" false
puts "IMAGE $image_file"
