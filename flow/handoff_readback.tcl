# ============================================================================
# handoff_readback.tcl  Abstract and timing models read back by OpenROAD
# ============================================================================

set out          $::env(HANDOFF_OUT)
set platform_dir $::env(HANDOFF_PLATFORM)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library $out/m2l.lef
set master [[ord::get_db] findMaster m2l]
if {$master eq "NULL"} {
  error "handoff: m2l.lef holds no macro m2l"
}
puts "HANDOFF m2l.lef: [llength [$master getMTerms]] pins, [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"

foreach corner {ss ff} {
  read_liberty $out/m2l_$corner.lib
  set cell [get_lib_cells -quiet m2l_$corner/m2l]
  if {[llength $cell] != 1} {
    error "handoff: m2l_$corner.lib holds no cell m2l"
  }
  puts "HANDOFF m2l_$corner.lib: [llength [get_lib_pins m2l_$corner/m2l/*]] pins"
}
