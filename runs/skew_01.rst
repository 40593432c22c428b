skew_01: where release 1.1's clock skew comes from
====================================================

route_13's final database reads 48.1 ps of skew on clk_core at SS (check-clock, from 380.0 to 428.1 ps), against
42.8 ps in route_11 and the plan's 30 ps, while check-clock reads 26.1 ps on its tree stage's database. This analysis finds which
sinks set the tails and where the skew appears. Nothing in the flow was changed.

Method
------

check-clock (``scripts/check_clock.tcl``) was run with ``CHECK_CLOCK_DUMP`` set, which writes each sink's arrival
at SS and FF, on three databases of an earlier build folder, one thread each, beside route_14's detailed route:

- route_13's ``4_cts.odb`` (the tree stage's output, parasitics estimated from placement, as the tree stage judges
  it);
- route_13's ``6_final.odb`` with ``6_final.spef`` (as ``make check-clock`` inside ``make signoff``);
- route_11's ``6_final.odb`` with its ``6_final.spef`` (release 1.0).

``scripts/clock_units.py`` (new) groups a dump by unit and compares two dumps sink by sink. Its verdict lines
were 26.1 ps and 441.8 ps on the tree stage's database (check-clock's placement estimate), and on the final
databases the figures of the runs' own check-clock: 48.1 / 428.1 ps on route_13's and 42.8 / 430.4 ps on
route_11's. The script fails on a dump with a wrong field count, on a clock with no sinks and on two
dumps whose sinks differ (each tried once).

Result
------

``python3 scripts/clock_units.py r13_cts.tsv r13_final.tsv`` (clk_core at SS, ps; the column order of the strip is
column 0 at the west end to column 3 at the east end, with the stream input logic at the west end and the stream
output logic at the east end)::

   unit           sinks |    min median    max |    min median    max | change (median)
   u_pkt_decode     133 |  420.8  433.0  437.8 |  381.9  393.0  403.9 |  -34.6
   g_col[0]        2783 |  416.2  428.0  441.1 |  380.1  394.8  406.7 |  -33.2
   u_rst_core_core     2 |  430.9  431.0  431.0 |  395.0  395.1  395.1 |  -35.8
   u_rst_noc_core     2 |  431.6  431.7  431.7 |  396.0  396.0  396.0 |  -35.6
   u_noc_rx          81 |  416.9  431.8  436.8 |  381.8  396.5  403.2 |  -34.8
   spare            171 |  419.1  428.9  441.8 |  385.5  398.2  418.1 |  -26.8
   u_cfg_bus        436 |  419.5  430.8  438.6 |  380.0  399.3  420.0 |  -26.7
   u_scheduler      398 |  417.8  427.1  438.8 |  392.0  401.0  417.9 |  -25.1
   g_col[3]        2783 |  417.2  428.2  439.0 |  390.9  403.2  416.2 |  -25.2
   g_col[1]        2896 |  416.8  428.1  441.5 |  389.3  403.9  419.7 |  -25.6
   u_out_engine     307 |  419.5  428.0  438.4 |  394.5  409.2  423.1 |  -20.6
   g_col[2]        2896 |  416.3  427.2  439.4 |  392.4  410.3  426.0 |  -19.5
   u_noc_tx        1069 |  415.7  425.6  435.2 |  403.8  416.6  428.1 |   -9.5
   r13_cts.tsv: 13957 sinks, 415.7 to 441.8, spread 26.1
   r13_final.tsv: 13957 sinks, 380.0 to 428.1, spread 48.1

- On the tree stage's estimate the units are balanced: their medians lie within 7.4 ps (425.6 to 433.0 ps), and
  the 26.1 ps of skew is the spread inside the units.
- Routed and extracted, every sink arrives earlier (by 3.2 to 46.1 ps, median 24.9 ps), but not by the same amount
  in every branch: about 34 ps in column 0 and the west-end logic (stream input, packet decode, reset
  synchronizers), about 25 ps in columns 1 and 3, the scheduler and the configuration bus, 19.5 ps in column 2 and
  9.5 ps in the stream output logic. The units' medians then spread over 23.6 ps (393.0 to 416.6 ps).
- The early tail (380 to 385 ps, 106 sinks) lies in column 0 (92) and the stream input logic; the late tail (over
  420 ps, 440 sinks) in the stream output logic (235), column 2's lower PE (140) and the output engine.
- route_11's tree (release 1.0) had the same kind of branch offsets after routing, smaller: its units' medians
  spread over 16.1 ps (396.5 to 412.6 ps, ``python3 scripts/clock_units.py r11_final.tsv``), and its skew was 42.8
  ps.

So the skew that sign-off's database shows is set by branch-to-branch differences between the tree stage's wire
estimate and the routed wires, not by single leaves: the tree is balanced on a clock wire model of M5 for every clock
net (``set_wire_rc -clock -layer M5``), and the error of that model depends on the branch. The offsets do not follow
the distance from the clock pin alone (column 3 loses more than column 2 and the stream output logic beside it), so a
single correction for trunk length would not remove them.

What would address it
---------------------

Balancing the branches on routed or globally routed parasitics rather than on the placement estimate: for example
delay cells at the column and stream taps chosen from the extracted arrivals of this table (column 0 and the
west-end logic about 20 ps later, the stream output logic about 10 ps earlier), as a scripted clock ECO on the routed
database, which reopens the route of the tap nets; or the tree stage's balancing repeated after the global route on
its estimate, if that estimate shows the same offsets (not measured: the global route's parasitics are not kept in
its database). Neither was built or run. clock_skew and clock_insertion stay in signoff/pending.

Not done
--------

- The FF corner was dumped but not analysed.
- The offsets were not traced to individual nets or layers (which clock nets the router took to which layers
  against the M5 model).
