set mode func
set clk_period 833
set ring_period 4000
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set scan_enable 0
set test_mode 0
set north_input_delay 330
set north_output_delay 375
set ring_delay 2000
source [file join [file dirname [info script]] common.tcl]
