====================================================
Run 19: Why the forced repair of run 13 routed badly
====================================================

The forced repair that was tried on the run 13 database with the 1.0 ECO stage
inserted 4 hold buffers and cleared the wires of the 8 nets that they touched.
The router's first pass then reported, in its log (build/ecotest/eco.log of
that session):

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 440934 violations.

1 Trials
========

Three trials were run on the routed database of flow run 17 (identical to run
16's), each in a session of its own with 7 threads. Each cleared the wires of
one net in the APB unit (u_apb/net3813, two pins) and ran the detailed router
with the flow's settings. All other nets kept their wires.

=====  ==========================================  ====================================
Trial  Before the route                            First pass, at 30 %
=====  ==========================================  ====================================
a      global_route -start_incremental and         83 violations
       -end_incremental around the change
b      no incremental global route                 83 violations
c      as b, with extract_parasitics first, as     437,420 violations
       the 1.0 ECO stage ran it for its slack
=====  ==========================================  ====================================

Trial a was ended by mistake after its 40 % mark (83 violations); b and c were
stopped once their 30 % figures stood. All three loaded 418,648 guides and
assigned tracks for every net, so the track assignment is not the cause.

2 Cause
=======

The 1.0 ECO stage extracts the routed block ahead of the repair, to report its
slack, and routes in the same session. OpenRCX orders each net's wires into
paths before it extracts them, and writes them back that way. Read back from
a DEF of the database, the NETS section shrank from 907,740 lines to 222,396,
and every one of the 47,945 routed nets changed (dbWire::count, for example
net21 from 12 to 2). The router's patch shapes were dropped in the rewrite.
For net21 the route before extraction ends with

::

   NEW M2 ( 89397 97695 ) RECT ( -23 -9 0 9 )  ;

and after it the net is one path with no patch. The router treats every net
that still has wires as routed and leaves it alone in its first three passes,
so the lost patches of all 47,945 nets showed up as violations in every worker
of the first pass.

3 Fix
=====

The incremental round of release 1.1 (eco/round.tcl) runs no extraction in its
own session. Slack before and after the round is taken by eco/slack.tcl, which
extracts the database in a session of its own and writes nothing back. The
released 1.0 stage (flow/eco.tcl) was changed after that trial to remove every
signal wire before it routes, which sidesteps the lost patches but routes the
whole block again. It stays as released, and its repair path stays unproven.
