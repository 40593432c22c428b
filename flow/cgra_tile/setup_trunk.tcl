# cgra_tile settings of the clock trunks

# trunk
# The root and the middle node drive 20 to 45 fF of wire each. BUFx16f is faster there than BUFx24 (root
# 28.3 against 32.0 ps, node 49.8 against 52.2 ps at SS, cts_05). The taps only mark the roots of the
# column trees and are removed after them.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_tap_buffer BUFx12_ASAP7_75t_L
# The trunk's rule doubles the spacing only. At double width, each via on a trunk wire left a shape of wire
# and via landing that is not a rectangle, which M2 to M6 forbid (RECTONLY): route_06's router ended its
# sixth pass with 121 violations, 105 of them Rect Only on the trunk nets, and route_05 stalled at 99.
set trunk_ndr clock_trunk
set trunk_ndr_width {*1}
set trunk_ndr_spacing {*2}

# leaf balancing
# The target is the latest leaf. With a tolerance of one BUFx2 step at SS (about 24 ps, cts_05) no leaf
# passed the latest one, but the leaf means filled the whole step below it (400.6 to 428.5 ps late in
# cts_07's first tree). At 18 ps a leaf that gets a buffer can end up to 6 ps past the latest one, and the
# band narrows to about 24 ps.
set trunk_balance_quantile 1.0
set trunk_balance_tolerance 18.0
