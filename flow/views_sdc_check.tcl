set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {L R SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(VIEW_NETLIST)
link_design rrb

# the libraries and the netlist's physical cells warn on their own, so only what follows counts
puts "views-sdc: reading $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "views-sdc: read $::env(VIEW_SDC)"

if {[info exists ::env(VIEW_CANONICAL)]} {
  write_sdc -no_timestamp -digits 4 $::env(VIEW_CANONICAL)
}
