set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
sta::set_thread_count $::env(VIEWS_THREADS)

# flat: the routed netlist with the corner's parasitics and the constraints the view was written from
if {$side eq "flat"} {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {L R SL} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design rrb
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)

  # The wrapper gets the same clocks and the global derates, which a top applies to the
  # view's delay arcs as well. The view holds the derate in its setup and hold arcs only.
  set file [open $::env(VIEWS_ENVIRONMENT) w]
  foreach clock [all_clocks] {
    set edges [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]
    puts $file "create_clock -name [get_name $clock] -period [get_property $clock period] -waveform {$edges} \[get_ports {$sources}\]"
  }
  foreach constraints [glob [file dirname $::env(VIEWS_SDC)]/*] {
    set source [open $constraints]
    foreach line [split [read $source] \n] {
      if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s+-(cell|net)_delay\s*$} $line]} {
        puts $file [string trim $line]
      }
    }
    close $source
  }
  close $file
} else {
  # view: a wrapper whose one cell is the block, read from its timing view
  read_liberty $::env(VIEWS_LIBERTY)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design rrb_view
  source $::env(VIEWS_ENVIRONMENT)
  set_propagated_clock [all_clocks]
}

# same port environment on both sides: no input driver, the block's output load, and
# port delays and uncertainty of zero, so that each figure reads straight from a slack
set north_inputs [get_ports -filter "direction == input" {deq_* bklg_* elig_ready}]
set north_outputs [get_ports {deq_ready elig_valid elig_data*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_clock_uncertainty 0 [all_clocks]
set_clock_groups -asynchronous -group clk -group ring_clk -group tck
set_load $::env(VIEWS_LOAD) [all_outputs]
set_input_delay 0 -clock clk $north_inputs
set_output_delay 0 -clock clk $north_outputs
set_input_delay 0 -clock ring_clk $ring_inputs
set_output_delay 0 -clock ring_clk $ring_outputs

# figures of each port, worst over its paths
proc figure {value} {
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

set report [open $::env(VIEWS_REPORT) w]
foreach {clock inputs outputs} [list clk $north_inputs $north_outputs ring_clk $ring_inputs $ring_outputs] {
  set period [get_property [get_clocks $clock] period]
  puts $report "clock $clock [format %.3f $period]"
  foreach port $inputs {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $report "setup [get_full_name $port] [figure [expr {[string is double -strict $setup] ? $period - $setup : {}}]]"
    puts $report "hold [get_full_name $port] [figure [expr {[string is double -strict $hold] ? -$hold : {}}]]"
  }
  foreach port $outputs {
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    puts $report "max [get_full_name $port] [figure [expr {[string is double -strict $late] ? $period - $late : {}}]]"
    puts $report "min [get_full_name $port] [figure $early]"
  }
}

# insertion of each clock, early and late, from its rising edge; the view's clock tree
# arcs carry no derate, so the flat side gives it without as well
proc insertion {report label} {
  foreach clock {clk ring_clk} {
    # the body runs in the proc's own scope, so it is built as a list
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock -digits 3]
    set found 0
    set rising 0
    foreach line [split $text \n] {
      if {[string match "*rise -> rise*" $line]} {
        set rising 1
      } elseif {[string match "*->*" $line]} {
        set rising 0
      } elseif {$rising && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
        puts $report "$label $clock $early $late"
        set found 1
      }
    }
    if {!$found} {
      puts $report "$label $clock none"
    }
  }
}
if {$side eq "flat"} {
  insertion $report derated
  unset_timing_derate
}
insertion $report insertion
puts $report "end"
close $report
