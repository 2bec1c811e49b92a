=========================================
Run 30: Drc review of the 1.2 layout
=========================================

Release 1.2 (m2l_1100) is the 1.1 layout after a round of 161 in-place SLVT
swaps, with no cell moved and no wire changed. Its sign-off, like that of 1.1,
checks 41 of the die's 204 windows. The 1.1 review of run 23 never reached
the two northwest windows (0,10) and (0,11), so the 1.2 layout was drawn
until both were reached or 48 draws were made. This is a review and no
sign-off.

1 Draws
=======

``make drc-review-1.2`` ran
``signoff run signoff/m2l_1100.toml --only drc --seed N --out
build/signoff/drc12_seedN -j 3`` for seeds from 2 upwards, two draws at a
time, and after each draw mapped the clips of all finished draws to the grid
with ``scripts/drc_windows.py --watch 0,10 --watch 0,11``. It ran in the
working build while commits cc6d998 to 53132b3 landed, with the review's own
Makefile and script changes uncommitted. The draws read only the grade's
configuration and GDS, which did not change in that time. The database was
that of runs 29 and 31 (b300ee5e). The sign-off
run's own default draw was not counted.

The target was stopped at 07:40 UTC, the end of the time first set for it,
while the draw of seed 47 was running, so make ended with an error and that
draw left no report. Seeds 47, 48 and 49 were then drawn with the same
command at 4 cores each, three at a time, from the working tree at 53132b3,
and the table below was made over seeds 2 to 49 with the target's own count
command. The target's final step (scripts/window_cells.tcl) was run by hand
with its own command. All 48 draws passed, in 343 to 597 s each beside
other runs. The lines of the first are shown below.

::

   PASS  drc          3 of 3 items passed, 493 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 21861 markers lie in 16 rules that stock blocks break too, and are not judged

The windows reached by each draw are listed below.

::

   grid 17 x 12 = 204 windows, pitch 9.758 x 9.877 um
   run                          verdict  windows  new union
   drc12_seed2                  pass          41   41    41
   drc12_seed3                  pass          41   31    72
   drc12_seed4                  pass          41   16    88
   drc12_seed5                  pass          41   14   102
   drc12_seed6                  pass          41    8   110
   drc12_seed7                  pass          41    6   116
   drc12_seed8                  pass          41    4   120
   drc12_seed9                  pass          41    6   126
   drc12_seed10                 pass          41    5   131
   drc12_seed11                 pass          41    0   131
   drc12_seed12                 pass          41    5   136
   drc12_seed13                 pass          41    1   137
   drc12_seed14                 pass          41    1   138
   drc12_seed15                 pass          41    2   140
   drc12_seed16                 pass          41    0   140
   drc12_seed17                 pass          41    1   141
   drc12_seed18                 pass          41    0   141
   drc12_seed19                 pass          41    1   142
   drc12_seed20                 pass          41    2   144
   drc12_seed21                 pass          41    4   148
   drc12_seed22                 pass          41    1   149
   drc12_seed23                 pass          41    1   150
   drc12_seed24                 pass          41    1   151
   drc12_seed25                 pass          41    0   151
   drc12_seed26                 pass          41    1   152
   drc12_seed27                 pass          41    2   154
   drc12_seed28                 pass          41    0   154
   drc12_seed29                 pass          41    0   154
   drc12_seed30                 pass          41    0   154
   drc12_seed31                 pass          41    1   155
   drc12_seed32                 pass          41    0   155
   drc12_seed33                 pass          41    0   155
   drc12_seed34                 pass          41    1   156
   drc12_seed35                 pass          41    0   156
   drc12_seed36                 pass          41    0   156
   drc12_seed37                 pass          41    0   156
   drc12_seed38                 pass          41    2   158
   drc12_seed39                 pass          41    1   159
   drc12_seed40                 pass          41    1   160
   drc12_seed41                 pass          41    2   162
   drc12_seed42                 pass          41    0   162
   drc12_seed43                 pass          41    0   162
   drc12_seed44                 pass          41    1   163
   drc12_seed45                 pass          41    0   163
   drc12_seed46                 pass          41    1   164
   drc12_seed47                 pass          41    1   165
   drc12_seed48                 pass          41    0   165
   drc12_seed49                 pass          41    0   165
   windows reached: 165 of 204

The windows of a draw depend on the seed and the die's grid, not on the
layout. The 1.1 default draw (build/signoff/m2l_eco1) followed by the 1.2
draws of seeds 2 to 24 gives the new and union columns of run 23 line by
line, ending at 152. Seeds 2 to 24 therefore checked the same windows on the
1.2 layout as run 23 did on 1.1, and only seeds 25 to 46 could reach windows
that run 23 had not. Seeds 25 to 49 added 14.

2 Windows not reached
=====================

The 39 windows not reached are listed below with their share under macros,
halos and placement blockages (scripts/macro_boxes.tcl on the 1.2 database,
whose boxes equal those of 1.1).

::

   not reached (column, row from the southwest): (0,2), (0,5), (0,6), (0,8), (0,9), (0,10), (0,11),
     (1,5), (2,2), (2,3), (2,4), (3,2), (3,3), (3,4), (3,6), (3,7), (3,8), (3,9), (4,4), (6,4),
     (7,4), (7,6), (7,7), (7,8), (8,7), (11,2), (11,3), (13,8), (13,9), (13,10), (13,11), (14,8),
     (14,10), (15,8), (15,9), (15,11), (16,9), (16,10), (16,11)
   not reached, at least 90% under macros and blockages: 31 of 39
   not reached, at least 50% under macros and blockages: 37 of 39
   not reached, less than 50 % under them: (0,10) 23%, (0,11) 0%

3 Northwest windows
===================

Neither (0,10) nor (0,11) was reached in the 48 draws, so the deck has not
checked them on the 1.2 layout, as it had not on 1.1. Their contents were
listed by scripts/window_cells.tcl on the 1.2 database, as summarized in the
following table. None of the 161 swapped cells lies in them, and the same
listing on the 1.1 database is identical.

==========  =======================  =======================================
Window      Box (um)                 Contents
==========  =======================  =======================================
(0,10)      0.000 98.775             34 logic cells (26 hold buffers and
            9.758 108.652            8 input buffers, BUFx2 LVT and RVT),
                                     part of u_opbuf/gen_buffer[0].u_ram
                                     (fakeram_256x128), 156 decaps,
                                     13 fillers, 20 taps, pins op_tdata[127],
                                     op_tlast, op_tready and op_tvalid
(0,11)      0.000 108.652            264 DECAPx10 and 33 taps, no logic
            9.758 118.530            cell, no signal pin
==========  =======================  =======================================

The draws favour some windows. After the tenth draw the union grew by about
one window a draw, and seeds 25 to 49 added 14 in 25 draws. A review that
must reach the two northwest windows needs seeds beyond 49. Seeds 2 to 24 add nothing there, because they
repeat the windows of run 23.
