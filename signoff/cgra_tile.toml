# cgra_tile, stepping A0: sign-off configuration that follows the implementation
include = "signoff/cgra_tile.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
