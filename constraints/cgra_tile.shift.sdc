# cgra_tile scan shift mode (ps, fF)

# The numbers below are in ps and fF, so the standard cell Liberty must be read before the SRAM's (ns, pF).
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-18 || abs([sta::capacitance_ui_sta 1] - 1e-15) > 1e-21} {
  error "cgra_tile.shift.sdc: the session's units are not ps and fF"
}
# The port driver is an RVT cell, so the RVT buffer Liberty must be read even where no RVT cell is placed.
if {![llength [get_lib_cells -quiet */BUFx2_ASAP7_75t_R]]} {
  error "cgra_tile.shift.sdc: BUFx2_ASAP7_75t_R is not loaded (read asap7sc7p5t_INVBUF_RVT)"
}

# clk_core, shifting chains 0 to 7
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_noc, shifting chain 8, asynchronous to clk_core as in functional mode
create_clock -name clk_noc -period 10000 [get_ports clk_noc]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks clk_noc]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is 1 in this mode: the scan flops take SI, every clock gate is open and the SRAM chip
# enables are held low. It is a static test input and is not timed.
set_case_analysis 1 [get_ports scan_en]

# drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% in place of 5%, and so does its setup time.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set noc_outside [at_mean_arrival clk_noc]
set core_outside [at_mean_arrival clk_core]

# stream in, west edge, held to the functional budgets although no stream moves while shifting
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$noc_outside -max 400 $stream_inputs
set_input_delay {*}$noc_outside -min 0 $stream_inputs

# stream out, east edge
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready}]
set_output_delay {*}$noc_outside -max 410 $stream_outputs
set_output_delay {*}$noc_outside -min 0 $stream_outputs

# scan ports, 40% of the shift period outside, on the clock of their chain (chains 0 to 7 clk_core, 8 clk_noc)
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$noc_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$noc_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$noc_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$noc_outside -min 0 [get_ports {scan_out[8]}]

# Resets, asynchronous. They have no relation to a clock, so their input delay counts from the clock's source
# and not from the mean arrival at the registers: with -ignore_clock_latency below, each bound is then the delay
# from the reset pin. Counted from the mean clk_noc arrival (about 320 ps), the path from rst_noc_n at the west
# edge to m_axis_tvalid at the east edge (about 280 ps) would be held to a bound 320 ps shorter than the pin's.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_noc 0 [get_ports rst_noc_n]
# Each reset enters only at the D pin of the first stage of its synchronizers, and rst_noc_n also gates
# s_axis_tready and m_axis_tvalid through gates while asserted, so it reaches u_noc_rx.in_valid, which samples
# the handshake. The bound keeps these paths inside one clk_noc period, in place of a relation to a clock.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_core_n rst_noc_n}]
# Assertion and release are both resynchronized in every domain, so the reset ports have no hold relation.
set_false_path -hold -from [get_ports {rst_core_n rst_noc_n}]

# Inbound FIFO (u_noc_rx), clk_noc to clk_core and back
# A Gray pointer must reach its first synchronizer stage within one clk_noc period, so that at most one
# bit is changing at any sampling edge of the other clock.
set_max_delay 900 -ignore_clock_latency -to [get_pins {u_noc_rx.u_sync_write.meta*/D u_noc_rx.u_sync_read.meta*/D}]
# The Gray pointers are sampled asynchronously, so they have no hold relation to the synchronizer.
set_false_path -hold -to [get_pins {u_noc_rx.u_sync_write.meta*/D u_noc_rx.u_sync_read.meta*/D}]
# A FIFO word is written at the clk_noc edge that moves the write pointer, and the read side selects it only
# after the pointer has passed both synchronizer flops in clk_core. The bound keeps the word path inside that.
set_max_delay 900 -ignore_clock_latency -from [get_cells {u_noc_rx.g_entry*.word*}] -to [get_clocks clk_core]
# A FIFO word is held stable while it is read, so it has no hold relation to the read side.
set_false_path -hold -from [get_cells {u_noc_rx.g_entry*.word*}] -to [get_clocks clk_core]

# Outbound FIFO (u_noc_tx), clk_core to clk_noc and back
# Gray pointers (the packet count and the read pointer), bounded as in the inbound FIFO.
set_max_delay 900 -ignore_clock_latency -to [get_pins {u_noc_tx.u_sync_packets.meta*/D u_noc_tx.u_sync_read.meta*/D}]
# The Gray pointers are sampled asynchronously, so they have no hold relation to the synchronizer.
set_false_path -hold -to [get_pins {u_noc_tx.u_sync_packets.meta*/D u_noc_tx.u_sync_read.meta*/D}]
# A FIFO word is written no later than the clk_core edge that moves the packet count, and the read side
# takes it, last bit included, only after the count has passed both synchronizer flops in clk_noc.
set_max_delay 900 -ignore_clock_latency -from [get_cells {u_noc_tx.g_entry*.word*}] -to [get_clocks clk_noc]
# A FIFO word is held stable while it is read, so it has no hold relation to the read side.
set_false_path -hold -from [get_cells {u_noc_tx.g_entry*.word*}] -to [get_clocks clk_noc]
