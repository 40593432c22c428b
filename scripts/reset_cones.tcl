# Generic gate netlist of the RTL for reset_cones.py: elaborated, flattened and mapped to Yosys's
# single-bit cells, with no optimisation that could merge registers, so that every register keeps its
# own D, enable and reset pins.
# Environment: RESET_CONES_RTL (the RTL files, package first), RESET_CONES_JSON (the netlist written).
yosys -import

read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
read_slang --top cgra_tile --ignore-assertions {*}$::env(RESET_CONES_RTL)
hierarchy -check -top cgra_tile
yosys proc
flatten
opt_clean
memory -nomap
memory_map
opt_clean
techmap
opt_clean
stat
write_json $::env(RESET_CONES_JSON)
