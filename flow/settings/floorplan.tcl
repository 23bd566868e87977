# outline
# the die and core of run r11, 1.5:1 with the cells and macros of the netlist at RTL freeze
# filling 62% of the core. They stay fixed as the netlist grows, so that the power grid and
# the feed points that sign-off takes from it do not move.
set site asap7sc7p5t
set die_box {0 0 293.706 197.100}
set core_box {2.16 2.16 291.546 194.940}

# macro rows
set bank_macro fakeregfile_128x64
set estimator_macro fakeram7_128x64
set lane_band 0.36
set macro_halo_x 1.0
set macro_halo_y 1.08
set macro_back_gap 0.54
set pin_access_layers {M3 M5}
set pin_track_clearance 0.014

# routing layers, supplies alone above them
set signal_layers M2-M7
set supply_layers {M8 M9}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_hor_layer M4
set pin_ver_layer M5
set north_pins {deq_* bklg_* elig_*}
set north_span 0.4
set east_pins {ring_*}
set east_span {0.08 0.40}
set test_pins {tck trst_n tms tdi tdo tdo_en scan_en}
set test_span 0.2
set corner_pins {clk rst_n}
set corner_pin_offset 3.0

# scan flops
set scan_chains 32
set scan_clocks {clk ring_clk}
set asynchronous_inputs {rst_n ring_rst_n trst_n}
