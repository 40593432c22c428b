# cgra_tile, stepping A0: sign-off configuration that follows the implementation
include = "signoff/cgra_tile.limits.toml"
design = "design.json"
patience = 3

# The flow's build folder; another run's is judged with -D flow=build/NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Feed points that model the chip's bump array: each rail's bumps at a 40 um pitch in both directions,
# on the M9 strap of that rail nearest the bump (VDD straps at x = 4.6 + 8k um, VSS at 1.0 + 8k um).
[power]
sources.VDD = [["M9", 4.6, 21.0], ["M9", 4.6, 61.0], ["M9", 44.6, 21.0], ["M9", 44.6, 61.0], ["M9", 84.6, 21.0], ["M9", 84.6, 61.0], ["M9", 124.6, 21.0], ["M9", 124.6, 61.0], ["M9", 164.6, 21.0], ["M9", 164.6, 61.0], ["M9", 204.6, 21.0], ["M9", 204.6, 61.0], ["M9", 244.6, 21.0], ["M9", 244.6, 61.0], ["M9", 284.6, 21.0], ["M9", 284.6, 61.0], ["M9", 324.6, 21.0], ["M9", 324.6, 61.0], ["M9", 364.6, 21.0], ["M9", 364.6, 61.0], ["M9", 404.6, 21.0], ["M9", 404.6, 61.0]]
sources.VSS = [["M9", 25.0, 21.0], ["M9", 25.0, 61.0], ["M9", 65.0, 21.0], ["M9", 65.0, 61.0], ["M9", 105.0, 21.0], ["M9", 105.0, 61.0], ["M9", 145.0, 21.0], ["M9", 145.0, 61.0], ["M9", 185.0, 21.0], ["M9", 185.0, 61.0], ["M9", 225.0, 21.0], ["M9", 225.0, 61.0], ["M9", 265.0, 21.0], ["M9", 265.0, 61.0], ["M9", 305.0, 21.0], ["M9", 305.0, 61.0], ["M9", 345.0, 21.0], ["M9", 345.0, 61.0], ["M9", 385.0, 21.0], ["M9", 385.0, 61.0]]

# Release 1.1: power outside the macros on the workload at SS, 15% below release 1.0's 19.78 mW (route_11)
[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 16.8

[[mode]]
name = "func"
sdc = ["constraints/cgra_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_tile.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement; the RTL declares the ports and ties scan_out low"

# Port budgets the locked limits leave to the implementation: the stream ports in
# scan shift, the scan ports in both modes, and the drivers of clocks, resets and
# scan_en. The stream budgets are the functional ones; scan ports shift at 100 MHz.
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk_core", "clk_noc", "rst_core_n", "rst_noc_n", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_noc_rx.write_gray", "u_noc_rx.read_gray"]
to = ["u_noc_rx.u_sync_write.meta", "u_noc_rx.u_sync_read.meta"]
reason = "Gray write and read pointers of the inbound FIFO, each into a two-flop synchronizer"

# Synthesis merges the top bit of each Gray count with the equal top bit of its binary count.
[[crossing]]
scheme = "synchroniser"
from = ["u_noc_tx.packets_gray", "u_noc_tx.packets_bin[4]", "u_noc_tx.read_gray", "u_noc_tx.read_bin[4]"]
to = ["u_noc_tx.u_sync_packets.meta", "u_noc_tx.u_sync_read.meta"]
reason = "Gray packet count and read pointer of the outbound FIFO, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_rst_core_noc.meta"]
reason = "the core reset enters clk_noc as a level through a two-flop synchronizer, so s_axis_tready falls from a clk_noc register"

# The reset synchronizers have no asynchronous clear: assertion and release both pass two flip-flops, and they
# stay off the scan chains with no bypass, so shift sees the same structure.
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_rst_core_core.stage"]
reason = "core reset synchronizer in clk_core: assertion and release reach the domain at one clk_core edge"

[[crossing]]
scheme = "synchroniser"
from = ["rst_noc_n"]
to = ["u_rst_noc_noc.stage", "u_rst_noc_core.stage"]
reason = "NoC reset synchronizers in clk_noc and clk_core: assertion and release reach each domain at one edge of its clock"

# Not a synchronizer: the interface has s_axis_tready fall as soon as rst_noc_n is asserted, so the sender and
# in_valid sample a handshake that may change at any time in the cycle. in_valid is one flop, so the tile takes
# the beat or not as a whole, and a beat that it takes is one accepted before the reset ("Resets" of the
# interface).
[[crossing]]
scheme = "other"
from = ["rst_noc_n"]
to = ["u_noc_rx.in_valid"]
reason = "s_axis handshake register, one flop that samples s_axis_tready as gated at once by rst_noc_n"

[[crossing]]
scheme = "qualified"
from = ["u_noc_rx.g_entry[*].word"]
to = ["u_noc_rx.out_word"]
reason = "inbound FIFO words, taken into the output register only through a clock gate enabled by the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_noc_tx.g_entry[*].word"]
to = ["u_noc_tx.out_data", "u_noc_tx.out_last", "u_noc_tx.packets_read_bin", "u_noc_tx.packets_read_gray"]
reason = "outbound FIFO words, loaded into the m_axis slice only while the synchronized packet count is ahead, and their last bit advances the read packet count"
