========================================
Run 18: Static drop at the slow corner
========================================

Sign-off judges the static drop at the typical corner (TT, 0.70 V), and release
1.0 passed it there with VDD 2.74 % and VSS 2.79 % (flow run 16). This run is
an analysis, not a sign-off: the power and ir checks of the sign-off command
were run at the SS corner (0.63 V) on the routed database of flow run 17
(identical to run 16's), with the analysis configuration
signoff/analysis/m2l_drop_ss.toml. It equals the sign-off configuration in
design, files, macros, modes, workload and feed points, and sets
``[power] corner = "SS"``.

::

   signoff run signoff/analysis/m2l_drop_ss.toml --only power,ir --out build/analysis/drop_ss -j 2

   PASS  power        4 of 4 items passed, 212 s
   FAIL  ir           0 of 2 items passed, 322 s
         fail drop/VDD: 3.099 % (at most 3), 19.5 mV at clkbuf_macro_7 (102.978, 48.87)
         fail drop/VSS: 3.2484 % (at most 3), 20.5 mV at clkload1 (83.916, 38.34)
   figures: power_mw=107.41

The results at both corners are listed in the following table.

=======  ==========  ==========  ===================  ===================
Corner   Supply      Power       VDD                  VSS
=======  ==========  ==========  ===================  ===================
TT       0.70 V      111.3 mW    2.74 %, 19.2 mV      2.79 %, 19.5 mV
SS       0.63 V      107.4 mW    3.10 %, 19.5 mV      3.25 %, 20.5 mV
=======  ==========  ==========  ===================  ===================

The current is nearly the same at both corners, so the drop in millivolts is
nearly the same too, and the lower supply of the SS corner turns it into more
than 3 %. The worst nodes are the macros' clock buffer (clkbuf_macro_7) and a
clock load buffer (clkload1) near the middle of the block. Run 14a showed that
most of such a node's drop (17.5 of 21.9 mV on VSS of run 13) lies on the M8
and M9 mesh between the feed points and the cell, not in the rows. Both rails
are therefore over 3 % at SS, which is listed as a weakness of release 1.0 in
the README and the integration notes. A denser bump plan or wider M8 and M9
straps would be the fix, and neither was made. The verdict of release 1.0,
which judges the typical corner as the sign-off command does, stands as
recorded.

The power and drop rest on the abstract SRAM views, so they are estimates. As
in the sign-off, the macros carry the specification's 40 mW on top of the power
of their own Liberty views (49.9 mW in the sign-off at TT), so the 3 % at SS is
missed with about 89.9 mW of macro power. With the specification's power
alone, the drop of release 1.1 at SS is 2.00 % on VDD and 1.95 % on VSS
(run 26).
