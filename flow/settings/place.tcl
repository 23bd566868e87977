# placement
set place_density 0.70
set route_adjustment 0.25

# units held at their edges
set edge_units {u_ring east u_cfg east u_tap south u_mbist south}
set edge_depth 30.0
set edge_half 30.0

# scan chains
set scan_grids {{8 4} {4 8} {16 2}}
set scan_band_heights {2.7 5.4 10.8}
set scan_balance_pct 1.0
set scan_max_hop 30.0
set lockup_master DLLx1_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set clock_ports {clk ring_clk tck}
set scan_enable_fanout 24

# north input buffers
# The bound on the slew at a north input buffer's loads, at the slow corner. It lies below
# the slew at every north input where the timing views and flat timing of an earlier layout
# parted, and above most of those where they agreed.
set north_input_slew_limit 60.0
set north_input_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set north_input_reach 40.0
