set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set_thread_count $::env(HANDOFF_THREADS)

# parasitics of one corner, and the abstract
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

define_process_corner -ext_model_index 0 $corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/rrb_$corner.spef

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
