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

proc snapshot_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc snapshot_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# Cells unchanged since the snapshot are locked, so that only new, resized and moved cells
# are legalized. Each gets its own status back afterwards.
proc legalize_changed {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# cells added, removed, resized and moved since the snapshot, and the nets they touch
proc changes_since {cells nets} {
  set block [ord::get_db_block]
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict incr counts added
    } else {
      lassign [dict get $cells $name] master location orient
      if {$master ne [[$inst getMaster] getName]} {
        dict incr counts resized
      } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict incr counts moved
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
  dict for {name state} $cells {
    if {[$block findInst $name] eq "NULL"} {
      dict incr counts removed
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  dict set counts touched [dict keys $touched]
  return $counts
}

# The nets of cells changed since the snapshot, and nets whose pins changed, lose their
# wires and get new global routes.
proc reroute_changed {cells nets label} {
  set block [ord::get_db_block]
  set counts [changes_since $cells $nets]
  set touched [dict get $counts touched]
  set rerouted 0
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "$label: [dict get $counts added] cells added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized, [dict get $counts moved] moved;\
    [llength $touched] nets touched, wires of $rerouted taken up"
  global_route -end_incremental -verbose
}

set routed_cells [snapshot_cells]
set routed_nets [snapshot_nets]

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

# early clock pins
# While the spread of clk is over the skew target less its margin, the earliest clock pin
# gets a leaf buffer of its own. Two lockup latches at the ends of the tree were such pins
# in the release layout (60.15 ps without this step, 55.1 ps after their buffers).
# the earliest clock pin of clk and the spread of either edge, with derates off
proc earliest_clock_pin {} {
  clock_latency_bounds
  with_output_to_variable latency {report_clock_latency -clock clk -corner slow -digits 2}
  set found [list "" 0.0]
  set pin ""
  foreach line [split $latency "\n"] {
    if {[regexp {^ {0,3}(-?[0-9.]+)\s+network latency (\S+)$} $line -> early name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      if {$late - $early > [lindex $found 1]} {
        set found [list $pin [expr {$late - $early}]]
      }
      set pin ""
    }
  }
  return $found
}

set early_buffers 0
while {$early_buffers < $clock_early_buffers_max} {
  lassign [earliest_clock_pin] pin spread
  if {$pin eq "" || $spread <= $clock_skew_limit - $clock_early_margin} {
    break
  }
  set buffer [insert_buffer -buffer_cell $late_capture_buffer -load_pins [get_pins $pin] \
    -buffer_name early_clock_$early_buffers -net_name early_clock_net_$early_buffers]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  [$block findNet [get_full_name [get_nets -of_objects $output]]] setSigType CLOCK
  puts [format "early clock pin: %s behind %s, spread %.2f ps" $pin [get_full_name $buffer] $spread]
  incr early_buffers
}
puts "early clock pins: $early_buffers leaf buffers"
puts [format "early clock pins: spread of clk %.2f ps" [lindex [earliest_clock_pin] 1]]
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

# north input buffers sized on extracted wires
source $::env(FLOW_DIR)/north_inputs.tcl
set north_inputs [get_ports -filter "direction == input" $north_pins]
lassign [size_north_buffers $north_inputs $north_input_slew_limit $north_input_buffer_sizes] steps over
puts "north inputs: $steps size steps, [llength $over] over the bound: $over"

# repair
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin

legalize_changed $routed_cells
reroute_changed $routed_cells $routed_nets "eco"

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

set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -or_seed $route_seed]
detailed_route -output_drc $out/6_eco_routed_drc.rpt {*}$route_options -verbose 1

# rounds of repair on extracted wires, where the layout tool has them
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
  routed_timing_repair $platform/rcx_patterns.rules $eco_setup_margin $hold_margin $routed_repair_rounds $route_options
} else {
  puts "eco: no repair on the routed design"
}

# The routed repair can put a hold buffer into a north input's chain or leave a buffer
# sized on estimated wires over the bound, and moving one chain's buffers can push a
# neighbour's chain aside. The buffers are sized on extracted wires, the chains still over
# the bound are moved towards their loads, and the changed nets are routed again, in rounds
# until no chain changes.
for {set round 1} {$round <= $north_input_rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set round_cells [snapshot_cells]
  set round_nets [snapshot_nets]
  set bound [expr {$north_input_slew_limit - $north_input_slew_margin}]
  lassign [size_north_buffers $north_inputs $bound $north_input_buffer_sizes] steps over
  set spread 0
  foreach port $over {
    incr spread [spread_north_chain [get_ports $port] $north_input_spread_reach]
  }
  puts "north inputs, round $round: $steps size steps, $spread buffers moved, [llength $over] over the bound: $over"
  if {!$steps && !$spread} {
    break
  }
  remove_fillers
  global_route -start_incremental
  legalize_changed $round_cells

  # the moved chains are sized again on the placement's estimate of their new wires
  if {$spread} {
    estimate_parasitics -placement
    lassign [size_north_buffers [get_ports $over] $bound $north_input_buffer_sizes] steps over
    puts "north inputs, round $round: $steps size steps after the move, [llength $over] over the bound: $over"
    legalize_changed $round_cells
  }
  reroute_changed $round_cells $round_nets "north inputs, round $round"
  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route -output_drc $out/6_eco_north_drc.rpt {*}$route_options -verbose 1
}
# Sizing the north buffers changes each port's load and its chain's wires, and setup on
# those paths can fall below the margin again. One more round of routed repair mends it,
# with the north chains held as they are.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set north_setup [sta::worst_slack -max]
if {$north_setup < $eco_setup_margin && [info exists ::env(PNR_HOOKS)]} {
  set held {}
  foreach port $north_inputs {
    lappend held {*}[port_chain $port]
  }
  set held_nets [get_nets -of_objects [get_pins -of_objects $held]]
  set_dont_touch $held
  set_dont_touch $held_nets
  puts [format "eco: setup %.1f ps after the north inputs, one more round with %d chain cells held" $north_setup [llength $held]]
  routed_timing_repair $platform/rcx_patterns.rules $eco_setup_margin $hold_margin 1 $route_options
  unset_dont_touch $held
  unset_dont_touch $held_nets
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts [format "eco: north input slew %.1f ps after that round" [worst_north_slew $north_inputs]]
}
drt::check_drc -output_file $out/6_eco_drc.rpt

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
puts $summary "north_input_slew_ps [format %.1f [worst_north_slew $north_inputs]]"
puts $summary "north_input_slew_limit_ps [format %.1f $north_input_slew_limit]"
set changes [changes_since $routed_cells $routed_nets]
foreach kind {added removed resized moved} {
  puts $summary "cells_$kind [dict get $changes $kind]"
}
puts $summary "nets_touched [llength [dict get $changes touched]]"
close $summary
