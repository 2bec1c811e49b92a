=========================================
Run 26: SRAM power in the drop analyses
=========================================

The specification gives the SRAM power for the drop analysis as 6 mW for each
fakeram_256x128, 4 mW for each fakeregfile_128x64 and 3 mW for each
fakeregfile_64x64, 40 mW over the ten macros. The sign-off command adds
``[power] macro_mw`` to the power that each macro instance already has from
its Liberty view, and the kit's fakeram and fakeregfile views carry internal
power, almost all of it on their clock pins (1.345 pJ an edge), and 128.9 uW
of cell leakage each. Releases 1.0 and 1.1 name the kit's views, so their drop
was judged with 89.9 mW of macro power, not with the specification's 40 mW.
Their verdicts stand as recorded, because the sign-off judged what it was
configured with.

This run reads the macro power of both sign-offs, adds views without power of
their own, and gives the drop of release 1.1 with the specification's power
alone at TT and SS, and the starting drop of the 1.1 GHz grade m2l_1100.

1 Macro power in the sign-off
=============================

The power of each macro in the 1.1 sign-off is listed in the following table
(build/signoff/m2l_eco1 of ``make signoff``, TT, sustained workload). Liberty's
part is read from power/instances.tsv. The added part is the instance power
that the ir check was given (ir/VDD.tcl) less Liberty's part. The outputs
column is the switching power of the nets that the macro drives, which the
power check books to the driving instance. All figures are in mW.

=============================================  ===================  ========  =======  =======  =======  ======  ========
Instance                                       Cell                 Internal  Leakage  Outputs  Liberty  Added   In drop
=============================================  ===================  ========  =======  =======  =======  ======  ========
gen_lane[0].u_lane/u_accumulator_bank/u_bank   fakeregfile_64x64    5.382     0.129    0.005    5.515    3.000   8.515
gen_lane[0].u_lane/u_working_bank/u_bank       fakeregfile_128x64   5.382     0.129    0.014    5.525    4.000   9.525
gen_lane[1].u_lane/u_accumulator_bank/u_bank   fakeregfile_64x64    5.382     0.129    0.003    5.514    3.000   8.514
gen_lane[1].u_lane/u_working_bank/u_bank       fakeregfile_128x64   5.382     0.129    0.027    5.538    4.000   9.538
gen_lane[2].u_lane/u_accumulator_bank/u_bank   fakeregfile_64x64    5.382     0.129    0.004    5.515    3.000   8.515
gen_lane[2].u_lane/u_working_bank/u_bank       fakeregfile_128x64   5.382     0.129    0.030    5.541    4.000   9.541
gen_lane[3].u_lane/u_accumulator_bank/u_bank   fakeregfile_64x64    5.382     0.129    0.005    5.515    3.000   8.515
gen_lane[3].u_lane/u_working_bank/u_bank       fakeregfile_128x64   5.382     0.129    0.011    5.522    4.000   9.522
u_opbuf/gen_buffer[0].u_ram/u_ram              fakeram_256x128      2.693     0.129    0.020    2.842    6.000   8.842
u_opbuf/gen_buffer[1].u_ram/u_ram              fakeram_256x128      2.693     0.129    0.008    2.830    6.000   8.830
Ten macros                                                          48.442    1.289    0.126    49.857   40.000  89.857
=============================================  ===================  ========  =======  =======  =======  ======  ========

The 1.0 sign-off of the same ``make signoff`` (build/signoff/m2l) gives the
same figures within 0.001 mW on every instance and the same totals, and its
macro_power_mw figure is 89.857 mW. Each fakeregfile has two clock pins, so its
view gives it 5.4 mW whatever its size, more than the specification's 3 or
4 mW. The whole power of 111.35 mW (1.0) and 111.38 mW (1.1) in
runs/signoff.csv holds these 89.9 mW.

2 Views without power
=====================

grade/sram_views.py (``make m2l_1100-views``) writes
build/m2l_1100/sram_views/NAME.lib from the kit's file with every
internal_power group removed and cell_leakage_power set to 0, and checks each
view against the kit's file. The check parses both files and compares the
trees with the internal_power groups of the kit's file left out, requires that
no power group remains and that every leakage attribute is 0, and compares the
lines, so that spacing and comments must also be the kit's. The fault test
(``make m2l_1100-views-fault``) gave:

::

   ok   good view fakeram_256x128: exit 0, expected 0
   ok   good view fakeregfile_128x64: exit 0, expected 0
   ok   good view fakeregfile_64x64: exit 0, expected 0
   ok   timing value changed: exit 1, expected 1
   ok   pin removed: exit 1, expected 1
   ok   leakage left: exit 1, expected 1
   ok   default leakage set: exit 1, expected 1
   ok   internal_power group left: exit 1, expected 1
   ok   leakage_power group added: exit 1, expected 1
   ok   spacing changed: exit 1, expected 1
   ok   blank line removed: exit 1, expected 1
   ok   comment removed: exit 1, expected 1
   ok   header missing: exit 1, expected 1
   ok   file cut short: exit 1, expected 1
   ok   the kit's file itself: exit 1, expected 1
   ok   kit file missing: exit 1, expected 1
   sram_views fault test: 16 of 16 cases as expected

The sign-off command takes such a view for a kit macro through ``lib`` in
``[[macro]]``. The copies that its power check reads (power/macroN.lib) hold
no internal_power group and a cell leakage of 0, and in each of the three runs
below every macro instance has no internal or leakage power and exactly the
configured ``macro_mw`` added.

3 Drop with the specification's power
=====================================

Two analysis configurations, signoff/analysis/m2l_eco1_drop_spec_tt.toml and
signoff/analysis/m2l_eco1_drop_spec_ss.toml, equal the 1.1 sign-off
configuration in design, files, macro models, modes, workload and feed points,
include the 1.0 limits (6, 4 and 3 mW), and name the views without power. The
grade's own configuration, signoff/m2l_1100.toml, names the same views with
its limits (6.6, 4.4 and 3.3 mW at SS) on the 1.1 database, with the workload
of the grade's design copy at 0.909 ns.

::

   signoff run signoff/analysis/m2l_eco1_drop_spec_tt.toml --only power,ir --out build/signoff/m2l_eco1_drop_spec_tt -j 4

   PASS  power        4 of 4 items passed, 166 s
   PASS  ir           2 of 2 items passed, 269 s
         pass drop/VDD: 1.8524 % (at most 3), 13 mV at clkbuf_macro_7 (102.978, 48.87)
         pass drop/VSS: 1.7899 % (at most 3), 12.5 mV at clkbuf_macro_7 (102.978, 49.14)
   figures: power_mw=61.645

   signoff run signoff/analysis/m2l_eco1_drop_spec_ss.toml --only power,ir --out build/signoff/m2l_eco1_drop_spec_ss -j 4

   PASS  power        4 of 4 items passed, 139 s
   PASS  ir           2 of 2 items passed, 229 s
         pass drop/VDD: 2.0024 % (at most 3), 12.6 mV at clkbuf_macro_7 (102.978, 48.87)
         pass drop/VSS: 1.949 % (at most 3), 12.3 mV at clkbuf_macro_7 (102.978, 49.14)
   figures: power_mw=57.708

   signoff run signoff/m2l_1100.toml --only power,ir --out build/signoff/m2l_1100_drop -j 4

   PASS  power        4 of 4 items passed, 132 s
   PASS  ir           2 of 2 items passed, 216 s
         pass drop/VDD: 2.2013 % (at most 3), 13.9 mV at clkbuf_macro_7 (102.978, 48.87)
         pass drop/VSS: 2.1425 % (at most 3), 13.5 mV at clkbuf_macro_7 (102.978, 49.14)
   figures: power_mw=63.437

The three analyses are compared with the sign-offs and run 18 in the following
table. The millivolts of each rail are its percentage of the corner's supply.
The sign-off rows are those of ``make signoff`` in build/signoff/m2l and
build/signoff/m2l_eco1, which equal runs/signoff.csv and runs 16 and 22.

==============================  ======  ======  ========  =========  =================  =================
Run, database                   Corner  clk ns  Macro mW  Power mW   VDD                VSS
==============================  ======  ======  ========  =========  =================  =================
1.0 sign-off                    TT      1.0     89.857    111.346    2.74 %, 19.2 mV    2.79 %, 19.5 mV
1.1 sign-off                    TT      1.0     89.857    111.376    2.74 %, 19.2 mV    2.77 %, 19.4 mV
Run 18, 1.0                     SS      1.0     (kit)     107.41     3.10 %, 19.5 mV    3.25 %, 20.5 mV
m2l_eco1_drop_spec_tt, 1.1      TT      1.0     40.126    61.645     1.85 %, 13.0 mV    1.79 %, 12.5 mV
m2l_eco1_drop_spec_ss, 1.1      SS      1.0     40.124    57.708     2.00 %, 12.6 mV    1.95 %, 12.3 mV
m2l_1100, 1.1                   SS      0.909   44.136    63.437     2.20 %, 13.9 mV    2.14 %, 13.5 mV
==============================  ======  ======  ========  =========  =================  =================

Run 18 did not record its macro power. It named the kit's views and the 1.0
limits as the sign-off does, so its macros also carried the views' power on
top of the specification's. The macro power of each analysis exceeds the
configured 40 or 44 mW by the switching power of the macros' output nets
(0.126 and 0.136 mW), which no view can remove.

Without the views' own 49.9 mW the block draws 61.6 mW at TT, and the drop
falls from 19.2 to 13.0 mV on VDD. At SS the specification's power gives
2.00 % and 1.95 %, inside the 3 % that run 18 missed with the views' power on
top. The grade at 0.909 ns starts at 2.20 % on VDD, with 4 mW more macro power
and a faster clock. The worst node on both rails is now clkbuf_macro_7.

4 Not checked
=============

* Every figure rests on the abstract SRAM views and the specification's SRAM
  power, so they are estimates. The views' internal power was not compared
  with any other source.
* The macro power is booked at each instance as one current, and its
  distribution over the macro's supply pins is the ir check's own.
* The 1.0 database was not analysed with the specification's power alone.
  Its sign-off drop equals that of 1.1 within 0.03 %.
* The grade's figure is taken on the 1.1 layout, which was built for 1.0 GHz.
  A layout of the grade will have its own clock tree and power.
* The views are checked against the kit's files on this machine. A change of
  the kit needs ``make m2l_1100-views`` again.
* The FF corner was not analysed, because the limits judge TT (1.0 and 1.1)
  and SS (m2l_1100).
