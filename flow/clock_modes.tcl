set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set_thread_count $::env(CLOCK_THREADS)

# views of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_128x64 fakeram7_128x64}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
define_corners $corner
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}

read_db $::env(FINAL_ODB)
read_spef -corner $corner $::env(CLOCK_SPEF)

# Each mode's constraints are read over the last ones. Every mode defines the same clocks
# and sets both test inputs, so nothing that moves the clock tree is carried over.
set figures [open $::env(CLOCK_OUT) w]
foreach mode $::env(CLOCK_MODES) {
  read_sdc $::env(CLOCK_SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
  foreach kind {-early -late} {
    set_timing_derate $kind 1.0
    set_timing_derate $kind -cell_delay 1.0 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
  }

  puts "clock figures of clk in $mode mode at the $corner corner, derates off,\
    [llength [all_registers -clock clk -clock_pins]] clock pins"
  with_output_to_variable latency {report_clock_latency -clock clk -corner $corner -digits 2}
  puts $latency

  # the earliest and latest arrival of either edge, and the larger skew of the two
  set early {}
  set late {}
  set skews {}
  set edge ""
  foreach line [split $latency "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line]} {
      set edge $line
    } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> min max]} {
      lappend early $min
      lappend late $max
    } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+skew$} $line -> skew]} {
      lappend skews $skew
      set edge ""
    }
  }
  if {![llength $skews] || [llength $early] != [llength $skews]} {
    error "clock figures: no latency of clk read in $mode mode at the $corner corner"
  }
  puts $figures [format "%s %s %.2f %.2f %.2f" $mode $corner \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$skews]]
}
close $figures
