# cgra_tile settings of the clock trunks

# trunk
# The root and the middle node drive 20 to 45 fF of wire each, the taps only the short net to the tree
# builder's root buffer.
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_tap_buffer BUFx12_ASAP7_75t_L
set trunk_ndr clock_trunk
set trunk_ndr_width {*2}
set trunk_ndr_spacing {*2}

# leaf balancing
# The target is the latest leaf and the tolerance one BUFx2 step at SS (about 24 ps, run cts_05), so
# that a leaf that gets a buffer lands within a step below the latest one and does not pass it.
set trunk_balance_quantile 1.0
set trunk_balance_tolerance 24.0
