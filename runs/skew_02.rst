skew_02: where release 1.2's clock skew comes from
====================================================

route_16's final database reads 63.7 ps of skew on clk_core at SS (check-clock, from 392.3 to 456.0 ps), against
48.1 ps in route_14 with the same tree flow. This analysis finds the sinks that set the two ends and the clock
nets behind them. Nothing in the flow was changed.

Method
------

Everything ran on route_16's build folder, one thread a session, beside the first stages of route_17:

- check-clock (``scripts/check_clock.tcl``) with ``CHECK_CLOCK_DUMP`` on the tree stage's ``4_cts.odb``
  (parasitics estimated from placement) and on ``6_final.odb`` with ``6_final.spef``. Its verdict lines on the
  final database were the run's own (63.7 ps, 456.0 ps). ``scripts/clock_units.py`` compared the two dumps.
- A probe session on each of the two databases that walks the clock path of four sinks from the sink back to the
  clock port and prints OpenSTA's late rise arrival (``arrival_max_rise``) at each stage's input pin at SS. These
  arrivals are the late ones, so they lie above check-clock's figures, which take the middle of early and late.
- ``scripts/clock_detours.py`` (new) on the final DEF: for each clock net, the routed wire against the half
  perimeter of its pins' box. It fails on a DEF without the sections it reads (tried once).

Result
------

By unit (``python3 scripts/clock_units.py r16_cts.tsv r16_final.tsv``), the medians spread over 21.5 ps routed
(403.5 to 425.0 ps), as in route_13 (23.6 ps). What is new is the late tail inside column 2::

   unit           sinks |    min median    max |    min median    max | change (median)
   g_col[3]        2783 |  423.6  435.7  447.2 |  393.0  406.3  441.3 |  -28.9
   g_col[0]        2783 |  424.0  434.5  453.2 |  392.3  409.2  436.4 |  -26.3
   g_col[2]        2896 |  425.4  435.7  449.5 |  397.7  416.1  456.0 |  -22.6
   g_col[1]        2896 |  425.2  437.0  453.4 |  406.2  419.0  434.4 |  -18.2
   r16_cts.tsv: 13963 sinks, 423.6 to 453.4, spread 29.8
   r16_final.tsv: 13963 sinks, 392.3 to 456.0, spread 63.7

The early end is column 0's bank 0 SRAM clock pin (392.3 ps) and column 3's multiplier stage registers (393.0 ps),
which are not outliers: 755 sinks lie under 400 ps. The late end is two small groups:

- 21 registers, ``g_col[2].u_column.u_pe_top.g_buffer[1].tail``, from 453.0 to 456.0 ps. They were already the
  latest on the tree stage's estimate (442.6 ps), and routing made them 11 ps later while most sinks became 26 ps
  earlier.
- The three registers that the ECO's clock-slew step moved onto ``eco_clock_split_1`` (``pair_count[0]`` and
  ``second`` of column 2's lane 1, ``tail_valid`` of its bottom PE's west buffer), at 450.0 to 450.2 ps. The
  added buffer stage takes 25.7 ps.

The next latest sink is at 445.2 ps, so without these 24 sinks the skew would read 52.9 ps.

The latest register's path, late arrival at SS in ps at each stage's input, tree stage's estimate against routed::

   stage input                                         estimate  routed  stage change
   clkbuf_1_0__f_clk_core_tap_column2_net/A              238.5    214.1      -1.2
   clock_balance_clk_core_115/A                          303.1    285.9      +7.1
   clkbuf_leaf_23_clk_core_tap_column2_net/A             340.1    324.8      +1.9
   clock_balance_clk_core_323/A                          366.6    370.1     +18.8
   g_col[2]...g_buffer[1].u_tail_gate/CLK                394.5    406.5      +8.5
   clkbuf_0_g_col[2]...g_buffer[1].tail_clk/A            416.6    428.6       0.0
   g_col[2]...g_buffer[1].tail[2]/CLK                    477.4    490.0      +1.0

The stage that changes is the leaf net ``clknet_leaf_23_clk_core_tap_column2_net``. Its BUFx6f driver and two of its
loads (balancing buffers) stand west of column 2's bank 2 SRAM, at x = 258.0 to 260.2 um, and its other two loads
(``clock_balance_clk_core_323`` and the clock gate of the top PE's west buffer head) east of it, at x = 271.4 to
271.8 um. The SRAM lies between them (x = 261.9 to 270.3 um, y = 0 to 42 um, and its view blocks M1 to M4). The
pins' box is 22.2 um, and the tree stage's estimate assumes a wire of that order. The router laid 78.5 um: up on M5
and M7 past the SRAM's upper end, across on M4 at y = 62 um, and down again on M5 and M7. The slower slew then costs
the next stage 8.5 ps. A neighbouring leaf of the same column, ``clknet_leaf_22_clk_core_tap_column2_net``, crosses
the same SRAM from east to west (a BUFx8 at x = 271.4 um, three of the top PE's clock gates at x = 258.8 to 259.8
um) and is laid the same way (87.9 um for a 34.9 um box). Its registers arrive at up to 439.7 ps. Of the 52 clock
nets that ``clock_detours.py`` finds with over 20 um of wire beyond their pins' box, these two have the largest
excess among the five four-pin nets (56.3 and 53.0 um; the other three, 35.8 to 44.1 um, are in column 3 and in
column 2's multiplier stage tree). The other 47 have 7 to 20 pins, whose Steiner wire exceeds the box anyway.

Crossing an SRAM is common and mostly harmless. A probe session on the tree stage's database counted 162 clock nets
with at least one load on the far side of an SRAM from their driver (both inside the SRAM's height), and
``clock_detours.py`` finds only 52 routed clock nets with over 20 um of wire beyond their box. So the detour of the
two column 2 leaves is the router's choice at that place, and a rule of the tree stage against crossing would touch
many nets that route well.

A comparison stage by stage with route_14 was not made: route_14's databases were lost with the machine.

What would address it
---------------------

- A scripted step after the global route could compare each clock net's guides with its pins' box and, where the
  guide goes round an SRAM, split the net with a copy of its driver on the far side (at the same tree level) before
  the detailed route. That would save the 21 registers the 27 ps that the detour adds to their path.
- The ECO's clock-slew step puts its buffer between the leaf and its far pins, which adds a stage. Driving those
  pins from a copy of the leaf's own buffer would keep the stage count.

Neither was built or run. clock_skew and clock_insertion stay in signoff/pending.

Not done
--------

- The FF corner was dumped but not analysed.
- The detour's cause inside the router (why it did not cross the SRAM on M5 to M7 where it stood) was not traced.
