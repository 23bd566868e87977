# the layout tool's tree builder spends skew on timing unless -max_skew bounds it
proc cts_tool_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Setup and hold repair on the routed design, in rounds that extract, repair, route the changed
# nets again and undo a round that made things worse. The cell growth that a round may spend is
# bounded by -area_per_period.
proc routed_timing_repair {rules setup_margin hold_margin rounds route_options} {
  set_opt_config -area_per_period 20
  repair_routed_timing -rounds $rounds -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_options
}
