==========================================================
Run 44: make signoff of the Mended Step Start, Clean Clone
==========================================================

``make signoff`` was run in a fresh clone of commit 9cda48d with build/
linked to an empty folder and PATH and an empty HOME as the whole
environment (``env -i PATH=... HOME=/tmp/emptyhome14 make signoff``), on
2026-12-25 from 16:20 UTC, 8 threads for the flow and for sign-off.

1 Release 1.0 level
===================

The flow took 8,006 s (2 h 13 min, with the working ECO of section 2 beside
it for 95 minutes). Its global-route database and its final database and
netlist are byte-identical to those of the working build of run 43:

=======================  ==========================================
File                     md5, runs 43 and 44
=======================  ==========================================
5_1_grt.odb              279d3341
6_final.odb              cc0a5ff1
6_final.v                19d13384
=======================  ==========================================

The repair after global routing again found six nets over the reduced slew
limit and inserted ten buffers, and detailed routing ended clean in five
passes (10,266, 1,039, 633, 19 and 0 violations). Every 1.0 step passed:

::

   == flow: pass (8006 s): make route-image
   == signoff: pass (1636 s): signoff_run signoff/m2l.toml --record --out build/signoff/m2l -j 8
   == scan: pass (107 s)
   == fourstate: pass (24 s)
   == step_check: pass (91 s)
   == step_order: pass (100 s)
   == seq_proof: pass (201 s)
   == targets: pass (55 s)
   == floorplan: pass (36 s)
   == handoff: pass (434 s)
   == handoff_bad: pass (12 s)
   SIGNOFF PASS m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off figures equal those of run 43: setup +28.0 ps (func, SS),
hold +7.5 ps (FF) and +36.6 ps (SS), IR drop 2.65 % and 2.69 %, 47,306
placed cells (40,467 synthesized), 111.35 mW, wire length 254,101 um, 974
cycles a step, lines 840 of 841 and branches 224 of 226, mutants 30 of 30
and 19 of 20 control (the survivor is the accumulator hold), gate
simulation 24 of 24. The target check gave SLVT 0.4 % (169 of 47,306), clk
spread 48.6 ps and insertion 290.6 ps, port registers +23.2 ps (clk) and
+1.4 ps (pclk). The scan flush (17 chains), the four-state check (401
samples of 8 control outputs), the step checker (452,303 cycles, 0
violations), test=order (52 steps, longest 1,019.4 ns of 1,172.0 ns) and
the sequencer proofs passed. The recorded figures are in runs/signoff.csv.

2 Release 1.1 ECO
=================

The ECO (``make eco1``) started once the flow ended. The patched RTL and the
edit gave the same cones as run 41: 410 copied cells, 27 input buffers, 35
flops, 79 cells swept, 646 nets whose pins changed or moved, all with
guides. Its incremental detailed route stopped twice on DRT-1231 on pins of
nets that the edit did not touch, each time in a different pass, and the
round removed those nets' wires and routed again:

=========  ===============================================  ==============================
Attempt    Violations by pass                               End
=========  ===============================================  ==============================
1          (the first pass did not end)                     DRT-1231 on
                                                            u_opbuf/word_register[12] D
2          2,674, 1,323                                     DRT-1231 on lane 3 u_cmac/_6236_ A,
                                                            in the third pass
3          3,228, 1,876, 1,816, 1,285, then 1,277 in each   64 passes, 1,277 violations
           of passes 5 to 64 (none took a second)
=========  ===============================================  ==============================

A pass took about 20 minutes at 8 threads, against about 5 minutes in run 21
on the 1.0 layout of release 1.0. The nearest added cell lies 35 um from the
first pin and 29 um from the second (legalized ECO database of a probe run
of the round's edit in the working build), so the stop is not caused by a
new neighbour of the cell.

A working build of the same ECO on the database of run 43 (same scripts and
thread count) repeated this sequence exactly up to attempt 3 and was then
stopped, since two routers of 17 GB each and the 1.0 sign-off left too
little memory.

3 Outcome
=========

The round had no check on the router's count, so it placed the fillers,
wrote the database with 1,277 violations as 5_route.odb and went on to the
final report (eco_round.rpt: 472 cells added, 79 removed, 648 nets
rerouted, 2 of them after DRT-1231). The violations lie on nets that the
edit did not touch as much as on new ones: 376 of the 2,542 sources named
in the router's report are clock nets (clknet_0 of lane and operator
buffer branches, against VDD and VSS on M1 and M2), 434 are VDD and VSS,
and the rest lane and APB signal nets (512 metal spacing, 378 shorts, 308
end-of-line keep-out, 50 end-of-line spacing, 17 cut spacing, 7 recheck, 5
cut shorts). The first entries of the router's report (eco_drc.rpt):

::

   violation type: Metal Spacing
       srcs: net:clknet_0_gen_lane\[1\].u_lane\/clock_s6 net:VDD
       bbox = (26.6350, 112.0590) - (26.6720, 112.0860) on Layer M2
   violation type: Metal Spacing
       srcs: net:clknet_0_u_opbuf\/word_clk net:VDD
       bbox = (52.2900, 43.4790) - (52.3260, 43.4970) on Layer M1

The run was stopped there, at 21:00 UTC, since the 1.1 level
and the grade built on that database could not pass, and sign-off of
m2l_eco1 and m2l_1100 was not run on it. Every 1.0 step had passed.

The third attempt ran in the session whose detailed_route had stopped twice;
its first pass already counted more violations than the second attempt's,
and from the fifth pass on the router found nothing that it could change.
The first attempt ran in a session of its own, as in run 21, whose round
ended clean. Commit 831a662 therefore starts every attempt from the edited
database in a new session (eco/route.sh, eco/route.tcl) and fails the round
when the router's report holds any violation. Whether the state left by a
stopped detailed_route caused the count, or the layout itself, is not
settled by this run; run 45 routes the same edit with the new loop.
