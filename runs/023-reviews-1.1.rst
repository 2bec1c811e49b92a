=====================================
Run 23: Reviews of the 1.1 block
=====================================

Two reviews were made on the release 1.1 block after its sign-off: more draws
of the drc windows on its layout, and a second draw of mutants on its RTL. Both
used the working build of run 21, whose ECO netlist and database are
byte-identical to those of run 22 and whose GDS has the same layout. Neither
is a sign-off.

1 Drc windows
=============

Each sign-off run checks 41 of the die's 204 windows (a grid of 17 by 12 at
about 10 um). ``signoff run signoff/m2l_eco1.toml --only drc --seed N`` drew
other windows for seeds 2 to 24, and scripts/drc_windows.py mapped each
draw's clips to the grid (``make drc-review``). Every draw passed. The windows
reached are listed below.

::

   grid 17 x 12 = 204 windows, pitch 9.758 x 9.877 um
   run                          verdict  windows  new union
   m2l_eco1                     pass          41   41    41
   drc_seed2                    pass          41   32    73
   drc_seed3                    pass          41   19    92
   drc_seed4                    pass          41   10   102
   drc_seed5                    pass          41    8   110
   drc_seed6                    pass          41    7   117
   drc_seed7                    pass          41    4   121
   drc_seed8                    pass          41    4   125
   drc_seed9                    pass          41    5   130
   drc_seed10                   pass          41    5   135
   drc_seed11                   pass          41    0   135
   drc_seed12                   pass          41    4   139
   drc_seed13                   pass          41    1   140
   drc_seed14                   pass          41    0   140
   drc_seed15                   pass          41    2   142
   drc_seed16                   pass          41    0   142
   drc_seed17                   pass          41    1   143
   drc_seed18                   pass          41    0   143
   drc_seed19                   pass          41    1   144
   drc_seed20                   pass          41    1   145
   drc_seed21                   pass          41    4   149
   drc_seed22                   pass          41    1   150
   drc_seed23                   pass          41    1   151
   drc_seed24                   pass          41    1   152
   windows reached: 152 of 204

The draws favour some windows, so the union grew by about one window a draw
after the tenth. Most windows not reached lie under the SRAMs and register files, which signoff
reads as black boxes with their LEF pins, their halos, or the keep-out in the
northeast corner (scripts/macro_boxes.tcl gives the outlines).

::

   not reached (column, row from the southwest): (0,2), (0,3), (0,4), (0,5), (0,6), (0,7), (0,8),
     (0,9), (0,10), (0,11), (1,5), (1,6), (1,8), (1,9), (2,2), (2,3), (2,4), (2,7), (3,3), (3,4),
     (3,6), (3,7), (3,8), (3,9), (4,4), (4,5), (4,7), (6,4), (7,4), (7,6), (7,7), (7,8), (8,7), (11,2),
     (11,3), (11,4), (11,7), (13,8), (13,9), (13,10), (13,11), (14,8), (14,10), (14,11), (15,8),
     (15,9), (15,10), (15,11), (16,8), (16,9), (16,10), (16,11)
   not reached, at least 90% under macros and blockages: 41 of 52
   not reached, at least 50% under macros and blockages: 50 of 52
   not reached, less than 50 % under them: (0,10) 23%, (0,11) 0%

The two windows named in the last line, at the northwest corner, have not been
checked by the deck in any run. The draws took 5 to 10 minutes each at 3
cores, beside other runs.

2 Mutants
=========

``signoff run signoff/m2l_eco1.toml --only mutants --seed 2`` on the patched
copy of release 1.1 left three survivors, all in 1.0 logic (m2l Verification
Record, section 4).

::

   note: survivor 16 (all): rtl/m2l_workbank.sv:16: gen_lane[2].u_lane.u_working_bank.read_enable stuck at 1 at pin ren_in
   note: survivor 17 (all): rtl/m2l_lane.sv:467: gen_lane[3].u_lane.accum_hold_data[2] stuck at 0 in 'accum_hold_data <= accum_read_data;'
   note: survivor 91 (control): rtl/m2l_seq.sv:62: u_bcast.stall stuck at 0 in '!stall', in the logic of u_seq.step_taken

Survivor 17 got a new phase of test=stalls in the 1.1 bench patch (commit
0ad4887). The same draw on the patched copy then gave:

::

   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   17,all,caught,test=stalls

With the default draw the patched bench catches 30 of 30 and 20 of 20, its 12
runs pass, and gate simulation on the ECO netlist passes 24 of 24
(``--only design,bench,coverage,mutants,gatesim``). Survivors 16 and 91 are
argued in the verification record to change no output. For 16 the key step is
proved by tests/formal/lane_read/run.sh, which passes and fails as required:

::

   valid S4 entry has a read pending or held: PASS (exit 0)
   the same without the hold term (must fail): FAIL (exit 2)
   LANE READ PROOF PASS

For 91 a whole-block proof ran 25 minutes without a result on a scratch copy
and was not kept, so that argument stands unproved.
