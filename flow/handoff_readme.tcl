# ============================================================================
# handoff_readme.tcl  Index of the hand-off views
# ============================================================================

set out $::env(HANDOFF_OUT)
set run $::env(HANDOFF_RUN)
set odb $::env(HANDOFF_ODB)

set views {
  m2l.gds                 "layout with fill, the flow's 6_final.gds"
  m2l.lef                 "abstract: outline, pins, VDD and VSS straps on M9, OBS; keep-out open below M6"
  m2l.v                   "netlist without supply pins, without taps, fillers and decaps"
  m2l_pg.v                "netlist with VDD and VSS, every instance"
  m2l.spef                "parasitics, the kit's one extraction corner, for SS and FF alike"
  m2l_func.sdc            "func constraints as signed off; sources /opt/signoff/sdc.tcl"
  m2l_shift.sdc           "shift constraints as signed off; sources /opt/signoff/sdc.tcl"
  m2l_func_ss.sdc         "func constraints resolved at SS by write_sdc, self-contained"
  m2l_func_ff.sdc         "func constraints resolved at FF by write_sdc, self-contained"
  m2l_shift_ss.sdc        "shift constraints resolved at SS by write_sdc, self-contained"
  m2l_shift_ff.sdc        "shift constraints resolved at FF by write_sdc, self-contained"
  m2l_func_ss_model.sdc   "m2l_func_ss.sdc without driving cells, input of m2l_ss.lib"
  m2l_func_ff_model.sdc   "m2l_func_ff.sdc without driving cells, input of m2l_ff.lib"
  m2l_ss.lib              "timing model, func mode, SS 0.63 V 100 C (estimate)"
  m2l_ff.lib              "timing model, func mode, FF 0.77 V 0 C (estimate)"
  m2l_pins.csv            "pin positions, one row a bit, from m2l.lef"
}

set stream [open $out/README w]
puts $stream "m2l hand-off views"
puts $stream "=================="
puts $stream ""
puts $stream "Built by 'make handoff' from $run ($odb)."
puts $stream "The m2l Integration Notes describe how to use them."
puts $stream ""
foreach {file text} $views {
  if {![file exists $out/$file]} {
    error "handoff: $out/$file is missing"
  }
  puts $stream [format "%-23s %s" $file $text]
}
puts $stream ""
puts $stream "Caveats"
puts $stream "-------"
puts $stream "* Figures that rest on the SRAM macros are estimates. Their Liberty views"
puts $stream "  are typical-only and are timed with a 10 % derate at sign-off."
puts $stream "* The ASAP7 kit has one set of extraction rules. m2l.spef is the only"
puts $stream "  extraction corner, and both timing models use it."
set stream_model [open $out/m2l_ss.lib]
set model_head [read $stream_model 4000]
close $stream_model
if {[string match "*so the arcs carry none*" $model_head]} {
  puts $stream "* write_timing_model sets the constraints' derates aside, so the models'"
  puts $stream "  arcs carry no OCV and no macro derate. Each model's header says so."
} else {
  puts $stream "* The models' arcs include the constraints' derates (5 % OCV, 10 % on the"
  puts $stream "  macros). Each model's header says so."
}
puts $stream "* The models cover func mode only. Shift is given by its constraints."
puts $stream "* logs/ holds each session's log and the worst slack it saw."
close $stream
puts "HANDOFF README $out/README"
