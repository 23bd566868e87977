set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
sta::set_thread_count $::env(VIEW_THREADS)

set tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(VIEW_NETLIST)
link_design rrb
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name rrb_$corner -cell_name rrb $::env(VIEW_LIBERTY)
