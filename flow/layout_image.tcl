# ============================================================================
# layout_image.tcl  Picture of the placed or routed block
# ============================================================================

# Run from the project root; the GUI opens off screen for the picture:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl
# M2L_IMAGE_STAGE=routed draws the final database instead of the placed one.
# M2L_IMAGE_ODB and M2L_IMAGE name another database and picture.
if {[info exists ::env(M2L_IMAGE_STAGE)] && $::env(M2L_IMAGE_STAGE) eq "routed"} {
  set odb_file   build/flow/results/asap7/m2l/base/6_final.odb
  set image_file [file normalize build/flow/m2l_routed.png]
} else {
  set odb_file   build/flow/results/asap7/m2l/base/3_5_place_dp.odb
  set image_file [file normalize build/flow/m2l_placed.png]
}
if {[info exists ::env(M2L_IMAGE_ODB)] && $::env(M2L_IMAGE_ODB) ne ""} {
  set odb_file $::env(M2L_IMAGE_ODB)
  set image_file [file normalize $::env(M2L_IMAGE)]
}

proc draw_layout {image_file} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Lanes in four colours, sequencer, operator buffer and spine in a fifth
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^gen_lane\\\[([0-9])\\\]} $name -> lane]} {
      gui::highlight_inst $name $lane
    } elseif {[regexp {^u_(bcast|seq|opbuf)/} $name]} {
      gui::highlight_inst $name 4
    }
  }
  save_image -width 1600 $image_file
}

read_db $odb_file
gui::show "draw_layout $image_file" false
puts "IMAGE $image_file"
