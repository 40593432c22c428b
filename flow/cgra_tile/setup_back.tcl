# cgra_tile settings of the back end, by stage

# views
# SLVT comes in with timing repair after the tree, RVT with leakage recovery after the ECO. Flops, clock
# gates and clock buffers stay LVT.
set back_vts {L SL R}
set repair_dont_use $place_dont_use
set clock_dont_use [concat $place_dont_use *_ASAP7_75t_SL]
set repair_vt_limit 30.0

# clock trees
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
# a leaf farther than this from the centre of its registers moves there (clock_split.tcl)
set clock_centre_bound 10
# The trunk nets get double spacing (setup_trunk.tcl); the tree builder gives its root nets its own rule.
set clock_ndr root_only
# The builder's dummy loads (847 on clk_core in release 1.0) only even out leaf loads that the sizing
# below sets again.
set clock_tree_options {-dont_use_dummy_load}
# Sizes for the tree's buffers, and the slew at SS on placement parasitics that sizing allows at their
# loads. Release 1.0's leaves of BUFx8 under the taps ran at a median of 29 ps and up to 51 ps there,
# and reached at most 40.4 ps at TT once routed.
set clock_leaf_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Nodes below BUFx6f added 27 ps to the latest leaf, and every other leaf was then padded to it (cts_09).
set clock_node_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_size_slew 35.0
# Leaves whose registers arrive early get buffers until they lie within the tolerance of the 97th
# percentile of the leaf means (cts_04).
set clock_balance_quantile 0.97
set clock_balance_tolerance 6.0
set clock_balance_rounds 8
set clock_balance_buffer BUFx2_ASAP7_75t_L

# repair
set repair_setup_margin 10
# Near the limit, extracted slew ran up to 1.3 times the global-route estimate on nets with more
# neighbours than their layer's average (route_02), so repair at global route aims 25% lower. The ECO
# stage repairs what is left on the extracted parasitics.
set repair_slew_margin 25
# Capacitance: on route_15's final database sign-off's own extraction read 23.07 fF at FF on a pin whose
# limit is 23.04 fF (func and shift modes), where the flow's extraction saw no pin over its limit. So the
# repairs aim below the limit: 10% at global route, and 5% in the ECO on the extracted wires.
set repair_cap_margin 10
set eco_cap_margin 5
# Hold is repaired at both corners with margin, so that extraction after routing keeps it. The
# kit's hold buffers (HB*xp67, barred from placement by the xp rule) are freed for hold repair alone:
# without them 9,000 BUFx2 fixed well under half of the misses. With them the misses fell to -0.18 ns
# in all within 3,900 buffers, after which 2,800 more changed nothing, so buffers are capped at 5% of
# the instances. After global route, a cap of 1% left route_07 at +0.7 ps at FF (1,012 buffers on
# 4,676 endpoints within the margin), and extraction took it to -0.7 ps, so that the ECO had to add
# buffers and route again on the routed block. On route_07's saved global route (with those 1,012
# buffers in), a further round capped at 3% reached the
# full margin of 10 ps with 3,045 buffers in 3 to 4.5 minutes (probe hold_01), so that is the cap there.
set repair_hold_margin 10
set repair_hold_buffers 5
set repair_hold_buffers_routed 3
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ECO
# A0 keeps 5 ps of hold at every corner on its extracted wires, on top of the 8 ps uncertainty in the
# SDC, because a metal-only respin reroutes wires beside paths that it never touches: route_11's B0 took
# up to 2.1 ps of hold at FF and 3.4 ps at SS from endpoints outside its cones (eco_02). Hold is repaired
# at global route with 10 ps, so only what extraction took below 5 ps gets buffers in the ECO. The margin
# is kept small because each buffer reopens the route: route_07's ECO at 10 ps added 3,776 buffers, and
# its incremental route cost as much as the full route.
set eco_hold_margin 5

# leakage recovery
# A cell goes up one threshold flavour (SL to L, L to R) where setup at SS keeps the 10 ps of repair,
# which also covers the 7.3 ps that route_11's B0 took from an untouched endpoint at SS (eco_02).
set leakage_setup_margin $repair_setup_margin
set leakage_hold_margin $eco_hold_margin
# The kit's RVT FF Liberty is a later release whose XOR, XNOR and half-adder arcs differ from SS and TT
# (STA-1111), so those cells keep their flavour.
set leakage_keep {HAxp5 XNOR2* XOR2*}

# routing
set grt_layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
set drt_end_iteration 64
# Filler placement wants fillers of each threshold implant that the rows hold (DPL-0050).
set fill_cells {}
foreach vt $back_vts {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}

# finish
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds_files [lmap vt $back_vts {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
