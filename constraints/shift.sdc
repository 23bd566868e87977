set mode shift
set clk_period 10000
set ring_period 10000
set tck_period 20000

# the tester drives clk and ring_clk in phase, so the paths between them are timed
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set scan_enable 1
set test_mode 1
set north_input_delay [expr {$clk_period / 2.0}]
set north_output_delay [expr {$clk_period / 2.0}]
set ring_delay [expr {$ring_period / 2.0}]
source [file join [file dirname [info script]] common.tcl]
