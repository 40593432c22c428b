drt_01: what the router finds on a routed database read back
============================================================

A probe, not a flow run. Every incremental route on a routed database so far met thousands of markers in its first
pass however few nets it took up: route_07's A0 ECO (490 nets), route_08's A0 ECO (6 nets) and route_08's B0 ECO
(58 nets). Here ``detailed_route`` ran on route_08's final A0 database with no change at all (flow/cgra_tile setup,
the flow's routing layers, 12 threads).

First pass, on route_08's ``6_final.odb``::

       Completing 20% with 0 violations.
       Completing 30% with 1159 violations.
       Completing 80% with 2466 violations.
   [INFO DRT-0199]   Number of violations = 2855.
   Viol/Layer          M1     M2     M3
   Metal Spacing     1882    971      2
   [INFO DRT-0267] cpu time = 04:25:55, elapsed time = 00:23:17, memory = 30444.29 (MB), peak = 33322.62 (MB)

The session was stopped in its second pass, so no marker report was written. signoff's DRC on the same database's
GDS finds 0 errors on its deck (route_08; its 59,264 markers in 17 rules that stock blocks break too are not
judged, and were not compared with these), so these are the router's own markers on M1 and M2, against a database
that its own full route had left at 0.

The same first pass on route_08's ``5_route.odb``, the database as the full route left it, with the fillers that
the full route saw (``-droute_end_iter 0``, so that the pass writes its marker report), gave the same figures::

       Completing 30% with 1159 violations.
   [INFO DRT-0199]   Number of violations = 2855.
   Viol/Layer          M1     M2     M3
   Metal Spacing     1882    971      2

So the markers come from the database as the router reads it back, not from a change and not from the fillers.
In the report, 2,848 of the 2,855 markers have a clock net among their sources, 1,287 of them against VDD or VSS.
The markers name 1,021 signal nets; 852 of them carry a non-default rule (the tree builder's ``CTS_NDR_*`` rules
on its root nets, several hundred of them, and the trunk's ``clock_trunk`` on 8 nets), of 927 nets with such a rule in the
block. signoff holds these nets to the LEF's spacing (its routing note on route_08). The full route had ended at 0
on the same wires, so the rule is apparently held differently when the router reads the wires back: at M1 and
M2, where the clock nets reach their cells' pins. This was inferred from the report and not traced in the router.

A third session took every non-default rule off (``$net setNonDefaultRule NULL`` on the 927 nets) and ran the
same pass on ``5_route.odb``::

   probe: cleared 927
       Completing 30% with 0 violations.
       Completing 100% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:03:34, elapsed time = 00:06:13, memory = 29705.19 (MB), peak = 32753.18 (MB)
   Total wire length = 541846 um.

Decision
--------

833e259 takes the clock nets' non-default rules off before the ECO's and B0's detailed route on a routed database
(``clear_clock_ndrs`` in flow/cgra_tile/back_stage.tcl). The wires stay as they were routed under the rules. The
full route keeps the rules. B0's route on route_08's database is the first stage to run with it.
