# cgra_tile settings by stage, sourced by Yosys and OpenROAD alike

set design cgra_tile

# synthesis
set synth_period_ps 1000
set synth_vt L
set synth_flop DFFHQNx1_ASAP7_75t_L
# Only DFFHQNx1 (scan twin SDFHx1) and the set/reset flop of the reset
# synchronizers may be inferred. The tiny xp cells stay out to ease routing.
# AO221 and AO32x1 stay out because the router cannot reach their pins
# cleanly. In route_02 AO221x1 and AO32x1 sat under 77% of the M2
# end-of-line markers left after two passes, and in route_03 AO221x2 took
# AO221x1's place under 37% of all markers at 2% of the cell area.
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* AO221x1_ASAP7* AO221x2_ASAP7* AO32x1_ASAP7*
  SDF* ICG* DHL* DLL* DFFL*
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_*
}

# floorplan
# The outline is fixed at RTL freeze: 408.24 x 82.08 um, derived from the netlist of place_05 at 50%
# utilization and 5:1 ("Qinghai-CGRA tile specification", Floorplan, Area and outline). It is the
# outline that integration plans with and that the locked die_area_um2 goal holds. Deriving it again from
# each netlist gave 410.40 um of width once the flow's cell bars had grown synthesis to 77,135 cells, which
# misses that goal; the floorplan now reports the utilization of the fixed outline instead.
set die_width 408.24
set die_height 82.08
# Cells and macros over the core, as OpenROAD counts utilization (the rule that derived the outline).
set core_utilization 0.50
set core_aspect 5.0
# The height steps by 2.16 um, a multiple of the row (0.27) and of the M4
# pitch (0.048), so a macro flush with the north edge has its pins on track.
set core_height_step 2.16
set core_width_step 0.432
# One empty row at the north and south edges keeps the outer rails' vias
# inside the die (PDN-0195). The macros still sit flush with the die edges.
set core_margin 0.27
set macro_channel 14.0
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}

# pins
# Signal pins are on M4 only. M6 carries supply straps every 5.4 um that run
# to both short edges, and pins placed on M6 shorted to them (route_02).
set pin_layers {M4}
set clock_pins {clk_core clk_noc}
set west_pins {s_axis_* rst_core_n rst_noc_n scan_en scan_in*}
set east_pins {m_axis_* scan_out*}

# power grid: layer {width spacing pitch offset}, in um
set pdn_straps {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.544 10.8 2.0}
  M8 {1.6 2.0 7.2 1.0}
  M9 {1.6 2.0 8.0 1.0}
}
set pdn_macro_m5 {0.12 0.384 2.0 0.6}

# placement
set place_vts {L}
# RVT is kept for leakage recovery at the end of the flow.
set place_dont_use [concat $synth_dont_use *_ASAP7_75t_R]
set place_density 0.60
set place_column_guides 1

# routing
set route_layers {M2 M7}
set route_clock_layers {M4 M7}
set route_adjustment 0.25
