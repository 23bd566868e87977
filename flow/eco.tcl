set flow_stage eco
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/eco.tcl
set_thread_count $eco_threads

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

# cells and nets as routed
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set routed_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

# fill and decaps come back after legalization
remove_fillers
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# clock arrivals with derates off, as the skew target counts them
proc clock_latency_bounds {} {
  foreach kind {-early -late} {
    set_timing_derate $kind 1.0
    set_timing_derate $kind -cell_delay 1.0 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
  }
  with_output_to_variable latency {report_clock_latency -clock clk -corner slow -digits 2}
  set bounds [dict create]
  set edge ""
  foreach line [split $latency "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
      continue
    }
    if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      dict set bounds $edge [list $early $late]
      set edge ""
    }
  }
  if {[dict size $bounds] != 2} {
    error "eco: no clock latency of clk read"
  }
  return $bounds
}

# clk has the default waveform, so its falling edge comes at half the period
proc leaf_latency {pin edge} {
  set fall_offset [expr {[get_property [get_clocks clk] period] / 2.0}]
  if {$edge eq "rise"} {
    return [get_property $pin arrival_max_rise]
  }
  return [expr {[get_property $pin arrival_max_fall] - $fall_offset}]
}

# A buffer that would take its leaf past the earliest arrival plus the skew limit is
# taken out again, with its loads back on the leaf net. Its new net has no parasitics
# yet, so the check keeps a margin for that wire.
proc take_out_buffer {inst} {
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# late capture clocks
set bounds [clock_latency_bounds]
set load_pins [dict create]
foreach pin [get_pins -of_objects [get_cells $late_capture_registers]] {
  if {[get_property $pin is_clock]} {
    dict lappend load_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set skew_buffers 0
set kept_buffers 0
dict for {net pins} $load_pins {
  set buffer [insert_buffer -buffer_cell $late_capture_buffer -load_pins $pins \
    -buffer_name clock_skew_$skew_buffers -net_name clock_skew_net_$skew_buffers]
  set name [get_full_name $buffer]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  [$block findNet [get_full_name [get_nets -of_objects $output]]] setSigType CLOCK
  incr skew_buffers

  set over {}
  foreach edge {rise fall} {
    lassign [dict get $bounds $edge] early late
    set limit [expr {$early + $clock_skew_limit - $clock_skew_margin}]
    set latest 0.0
    foreach pin $pins {
      set latest [expr {max($latest, [leaf_latency $pin $edge])}]
    }
    if {$latest > $limit} {
      lappend over [format "%s %.1f ps over %.1f ps" $edge $latest $limit]
    }
  }
  if {[llength $over]} {
    take_out_buffer [$block findInst $name]
    puts "useful skew: [llength $pins] clock pins of $net left on it, [join $over {, }]"
  } else {
    incr kept_buffers
    puts "useful skew: [llength $pins] clock pins of $net behind $name"
  }
}
puts "useful skew: $kept_buffers of $skew_buffers leaf buffers kept"
read_constraints

# a buffer at every switching port that an earlier repair left bare
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    puts "port buffer: [$bterm getName]"
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer
    incr port_buffers
  }
}
puts "port buffers: $port_buffers added"

# repair
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin

# Cells that the repair left alone are locked, so that only new, resized and moved cells are
# legalized. Each gets its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict get $routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# changed cells and the nets to route again
set resized 0
set moved 0
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} {
    incr added
  } else {
    lassign [dict get $routed_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed 0
dict for {name state} $routed_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved;\
  [dict size $touched] nets touched, wires of $rerouted taken up"
global_route -end_incremental -verbose

# timing on the new global routes, before the router
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# fill where cells moved, ahead of the router as in the route stage
set fill_cells {}
foreach vt $cell_vts {
  foreach family $fill_families {
    lappend fill_cells ${family}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $out/6_eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -or_seed $route_seed -verbose 1

write_db $out/6_eco.odb
write_def $out/6_eco.def
write_verilog $out/6_eco.v

# reports on extracted wires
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
set drc_file [open $out/6_eco_drc.rpt]
foreach line [split [read $drc_file] "\n"] {
  if {[string match "violation type*" [string trim $line]]} {
    incr drc_count
  }
}
close $drc_file
set summary [open $out/6_eco.summary w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "router_violations $drc_count"
close $summary
