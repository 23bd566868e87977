# trunk
set clock_port clk
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_step 90.0
set trunk_layers M6-M7

# tree
# SLVT buffers, since with RVT ones the insertion delay at the slow corner stayed over its
# limit
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_ndr half
set max_skew 60

# hold
set hold_margin 10
set hold_buffer_limit_pct 7.0

# scan chains
# a hop over this after the tree's legalization is mended, leaving the later stages 3 um
# of the 30 um bound
set rechain_hop 27.0
set rechain_rounds 3
set rechain_reach 200
