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
set scan_enable_fanout 24
