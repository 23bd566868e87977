set flow_stage route
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# global route and repair
global_route -congestion_iterations 50 -verbose -congestion_report_file $out/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_iterations 50 -verbose

# fill ahead of the router, since decaps placed behind it can break spacing to wires
set fill_cells {}
foreach vt $cell_vts {
  foreach family $fill_families {
    lappend fill_cells ${family}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $out/5_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

write_db $out/5_route.odb
write_def $out/5_route.def
write_verilog $out/5_route.v

# reports on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_figures
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_design_area
report_hold_buffers

# figures for the flow check
set drc_count 0
set drc_file [open $out/5_route_drc.rpt]
foreach line [split [read $drc_file] "\n"] {
  if {[string match "violation type*" [string trim $line]]} {
    incr drc_count
  }
}
close $drc_file
set summary [open $out/5_route.summary w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "router_violations $drc_count"
close $summary
