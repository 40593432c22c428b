rtl/cgra_pkg.sv
rtl/bank_ctrl.sv
rtl/cfg_bus.sv
rtl/cgra_column.sv
rtl/cgra_tile.sv
rtl/clock_gate.sv
rtl/col_port.sv
rtl/noc_rx.sv
rtl/noc_tx.sv
rtl/out_engine.sv
rtl/pe.sv
rtl/pe_mul.sv
rtl/pkt_decode.sv
rtl/prefix_adder.sv
rtl/reset_sync.sv
rtl/scheduler.sv
rtl/sram_256x32.sv
rtl/sync_2ff.sv
