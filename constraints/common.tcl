set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical view, so they carry twice the cell derate
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# The layout flow sets FREE_TEST_INPUTS to leave scan enable and test mode free, so that
# shift paths are repaired for hold too. Sign-off holds both in every mode.
if {![info exists ::env(FREE_TEST_INPUTS)]} {
    # scan enable, held by the tester in each mode
    set_case_analysis $scan_enable [get_ports scan_en]

    # test mode is the SCAN_MODE register of the TAP, which bypasses the reset synchronizers.
    # It is held at its output pin, inverted where the flop has only an inverted output.
    set test_mode_pin [get_pins {u_tap.test_mode$*/Q*}]
    if {[llength $test_mode_pin] != 1} {
        error "test mode: expected one register output, found [llength $test_mode_pin]"
    }
    set test_mode_value [expr {[string match *N [$test_mode_pin port_name]] ? !$test_mode : $test_mode}]
    set_case_analysis $test_mode_value $test_mode_pin
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# scheduler and queue manager
set north_inputs [get_ports {deq_valid deq_tenant* deq_group* deq_class* deq_port deq_length* bklg_* elig_ready}]
set north_outputs [get_ports {deq_ready elig_valid elig_data*}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max $north_input_delay $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max $north_output_delay $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max $ring_delay $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_delay $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# tap
# tdo and tdo_en change at the falling edge of tck and are sampled by the tester at the
# next rising edge, so their budget counts from the falling edge
set tap_clock [at_mean_arrival tck]
set tap_delay [expr {$tck_period / 2.0}]
set_input_delay {*}$tap_clock -max $tap_delay [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -clock_fall -max $tap_delay [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_clock -clock_fall -min 0 [get_ports {tdo tdo_en}]

# scan ports serve chains of both clk and ring_clk
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max [expr {$clk_period / 2.0}] $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_input_delay {*}$ring_clock -max [expr {$ring_period / 2.0}] -add_delay $scan_inputs
set_input_delay {*}$ring_clock -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_clock -max [expr {$clk_period / 2.0}] $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_output_delay {*}$ring_clock -max [expr {$ring_period / 2.0}] -add_delay $scan_outputs
set_output_delay {*}$ring_clock -min 0 -add_delay $scan_outputs

# each chain's head and tail flop belong to one clock, so a scan port's delays for the
# other clock would meet the bound between the clocks at the wrong flops; those paths
# keep only a bound of the ring period, as crossings must, and no hold check
foreach {launch capture} {ring_clk clk clk ring_clk} {
    set scan_crossing [list -from [get_clocks $launch] -through [concat $scan_inputs $scan_outputs] -to [get_clocks $capture]]
    set_max_delay $ring_period -ignore_clock_latency {*}$scan_crossing
    set_false_path -hold {*}$scan_crossing
}

if {$mode eq "shift"} {
    # the tester holds the resets inactive while shifting
    set_case_analysis 1 [get_ports {rst_n ring_rst_n trst_n}]

    # scan enable at 1 makes every scan flop capture SI, but the cell's hold check on D is not
    # conditioned on SE. D is unused while shifting, which the scan shift simulation of every
    # chain shows, and the ring hand-off between ring_clk and clk, held words behind
    # synchronized levels in function, misses hold there. Only those crossings into D lose
    # their hold check; ports, paths within one clock and the chains' SI keep theirs.
    set ring_flops [get_cells -filter "ref_name =~ SDFH*" {u_ring.* u_ring_reset.*}]
    set core_flops [get_cells -hierarchical -filter "ref_name =~ SDFH* && name !~ u_ring*"]
    if {![llength $ring_flops] || ![llength $core_flops]} {
        error "shift: no scan flop found in one of the clock domains"
    }
    set ring_data_pins [get_pins -of_objects $ring_flops -filter "direction == input && name == D"]
    set core_data_pins [get_pins -of_objects $core_flops -filter "direction == input && name == D"]
    set_false_path -hold -from [get_clocks ring_clk] -to $core_data_pins
    set_false_path -hold -from [get_clocks clk] -to $ring_data_pins
} else {
    # Outside shift the resets are asynchronous, sampled by synchronizers, or held by the
    # tester in capture. Every path from them is bounded by one period of their clock,
    # with no hold check.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
    set_false_path -hold -from [get_ports ring_rst_n]
    set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
    set_false_path -hold -from [get_ports trst_n]

    # Ring requests and core responses cross as held words behind synchronized levels.
    # Both directions are bounded by the core period, with no hold check.
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# The mbist start crosses into clk through a synchronizer, and done and the held fail
# flags come back to tck. Both directions are bounded by the faster period, with no hold check.
set crossing_bound [expr {min($clk_period, $tck_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
