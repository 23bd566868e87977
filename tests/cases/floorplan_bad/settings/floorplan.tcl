set site asap7sc7p5t
set die_box {0 0 260.0 230.0}
set core_box {2.16 2.16 262.16 148.84}
set macro_halo_x 1.0
set macro_halo_y 1.08
set signal_layers M2-M8
set supply_layers {M8 M9}
set north_pins {deq_* bklg_* elig_*}
set east_pins {ring_*}
set test_pins {tck trst_n tms tdi tdo tdo_en scan_en}
set corner_pins {clk rst_n}
set scan_chains 32
set asynchronous_inputs {rst_n ring_rst_n trst_n}
