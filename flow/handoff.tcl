set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set_thread_count $::env(HANDOFF_THREADS)

# views of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_128x64 fakeram7_128x64}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# A session holds one corner, since with several loaded the fast view takes the slow
# corner's clock-to-output.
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

# the clock port's driving cell would be counted into every arc of the model, so the
# constraints come from a copy without set_driving_cell
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# parasitics, written and read back as the top will read them
define_process_corner -ext_model_index 0 $corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/rrb_$corner.spef
read_spef -corner $corner $out/rrb_$corner.spef

write_timing_model -corner $corner -library_name rrb_$corner $out/rrb_$corner.lib

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
