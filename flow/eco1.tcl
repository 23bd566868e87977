set flow_stage eco
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/eco.tcl
source $::env(FLOW_DIR)/settings/eco1.tcl
if {[info exists ::env(ECO1_THREADS)]} {
  set eco1_threads $::env(ECO1_THREADS)
}
set_thread_count $eco1_threads

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_extraction_rules_file $platform/rcx_patterns.rules
set dbu [$block getDbUnitsPerMicron]

# timing of release 1.0 on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "eco1: release 1.0 as routed"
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
  if {![is_fill $inst]} {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

# The buffers between a north input and its first gate: the port buffer and any hold
# buffers that the repair put in front of it or behind it.
proc is_buffer {cell} {
  return [expr {[string match BUF* [get_property $cell ref_name]] || [string match HB* [get_property $cell ref_name]]}]
}

proc load_pins {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  return [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
}

proc port_chain {port} {
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set chain {}
  while {[llength $loads] == 1 && [is_buffer [get_cells -of_objects $loads]]} {
    set cell [get_cells -of_objects $loads]
    lappend chain $cell
    set loads [load_pins $cell]
  }
  if {![llength $chain]} {
    error "eco1: [get_full_name $port] has no buffer"
  }
  return $chain
}

# the chain's buffer that drives the gates
proc port_buffer_of {port} {
  return [lindex [port_chain $port] end]
}

proc load_slew {cell} {
  set worst 0.0
  foreach pin [load_pins $cell] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc chain_slew {port} {
  set worst 0.0
  foreach cell [port_chain $port] {
    set worst [expr {max($worst, [load_slew $cell])}]
  }
  return $worst
}

proc load_centre {cell} {
  set x 0.0
  set y 0.0
  set pins [load_pins $cell]
  foreach pin $pins {
    set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc port_row {port} {
  set rows {}
  foreach cell [port_chain $port] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    lappend rows [format "%-16s %-24s %-20s %5.1f fF %6.1f ps at %6.1f %6.1f" [get_full_name $port] [get_full_name $cell] \
      [get_property $cell ref_name] [get_property [get_nets -of_objects $output] capacitance] [load_slew $cell] \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  return [join $rows "\n"]
}

# The next larger buffer of the same flavour, or nothing past the largest. Hold buffers
# keep their size, since their delay is what they are for.
proc larger_buffer {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    return ""
  }
  set index [lsearch -exact $::north_input_buffer_sizes $size]
  if {$index < 0 || $index == [llength $::north_input_buffer_sizes] - 1} {
    return ""
  }
  return [lindex $::north_input_buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$flavour
}

# Each buffer over the bound takes the next size up, until all meet it or none is left to
# grow. It returns the ports still over.
proc size_north_buffers {ports} {
  set over {}
  foreach port $ports {
    foreach cell [port_chain $port] {
      while {[load_slew $cell] > $::north_input_slew_limit} {
        set master [larger_buffer $cell]
        if {$master eq ""} {
          break
        }
        replace_cell $cell $master
        incr ::resize_steps
      }
    }
    if {[chain_slew $port] > $::north_input_slew_limit} {
      lappend over [get_full_name $port]
    }
  }
  return $over
}

# The cones of the RTL change come in first, from the routed netlist with the new RTL's
# cones copied in. The new cells stand near their loads until they are legalized below.
# The global router's session opens ahead of the netlist change, so that it sees the new
# nets and the pins that moved between nets.
if {[info exists ::env(ECO1_CONES)]} {
  global_route -start_incremental
  source $::env(ECO1_HOOKS)
  set rewired [take_cones $::env(ECO1_CONES)]
  puts "eco1: cones of the RTL change in, $rewired nets with other pins"
}

# north input buffers as routed
set north_inputs [get_ports -filter "direction == input" $north_pins]
puts "north inputs: [llength $north_inputs], slew bound $north_input_slew_limit ps"
foreach port $north_inputs {
  puts "before\n[port_row $port]"
}

# A buffer too far from its loads goes towards them, to the reach, on the line from
# where it stands, so that the port net carries the rest of the way. Hold buffers ahead of
# it move by the same step, so that none of them drives the long wire instead.
set moved_buffers 0
foreach port $north_inputs {
  set buffer [port_buffer_of $port]
  set box [[$block findInst [get_full_name $buffer]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lassign [load_centre $buffer] load_x load_y
  set distance [expr {hypot($load_x - $x, $load_y - $y) / $dbu}]
  if {$distance <= $north_input_reach} {
    continue
  }
  set step [expr {1.0 - $north_input_reach / $distance}]
  foreach cell [port_chain $port] {
    set inst [$block findInst [get_full_name $cell]]
    lassign [$inst getLocation] cell_x cell_y
    $inst setLocation [expr {round($cell_x + $step * ($load_x - $x))}] [expr {round($cell_y + $step * ($load_y - $y))}]
    incr moved_buffers
  }
}
puts "north inputs: $moved_buffers buffers moved towards their loads"

# fill and decaps come back after legalization
remove_fillers
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    odb::dbInst_destroy $inst
  }
}

# Unchanged cells are locked, so that only moved and resized cells are legalized. Each
# gets its own status back afterwards.
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::routed_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict get $::routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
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
legalize_changed

# first sizes on the placement's wire estimate
if {![info exists ::env(ECO1_CONES)]} {
  global_route -start_incremental
}
estimate_parasitics -placement

# Synthesis leaves the buffers of high-fanout enables to the layout, so copied cones come
# without them (nets of the lanes' fix with 80 to 110 loads).
if {[info exists ::env(ECO1_CONES)]} {
  repair_design
}
set resize_steps 0
set over [size_north_buffers $north_inputs]
puts "north inputs: $resize_steps size steps on estimated wires, [llength $over] over the bound: $over"
legalize_changed

# cells changed since a snapshot, and the nets whose pins changed or moved with them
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

# The changed nets lose their wires and are routed again, fill first, as in the route stage.
set fill_cells {}
foreach vt $cell_vts {
  foreach family $fill_families {
    lappend fill_cells ${family}_ASAP7_75t_$vt
  }
}
set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -or_seed $route_seed]

proc route_changes {cells nets label} {
  set changes [changes_since $cells $nets]
  set rerouted 0
  foreach name [dict get $changes touched] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "$label: [dict get $changes added] cells added, [dict get $changes removed] removed,\
    [dict get $changes resized] resized, [dict get $changes moved] moved;\
    [llength [dict get $changes touched]] nets touched, wires of $rerouted taken up"
  global_route -end_incremental -verbose
  filler_placement $::fill_cells
  global_connect
  check_placement
  detailed_route -output_drc $::out/6_eco1_routed_drc.rpt {*}$::route_options -verbose 1
}
route_changes $routed_cells $routed_nets "eco1 first route"

# Rounds on extracted wires: buffers still over the bound grow a size, and hold that the
# faster inputs left under the flow's margin is repaired, until a round changes nothing.
set hold_repairs 0
for {set round 1} {$round <= $north_input_rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_constraints
  set round_cells [snapshot_cells]
  set round_nets [snapshot_nets]
  remove_fillers
  global_route -start_incremental
  set resize_steps 0
  set over [size_north_buffers $north_inputs]
  set hold_slack [sta::worst_slack -min]
  puts [format "eco1 round %d: %d size steps, %d inputs over the bound, worst setup %.1f ps, worst hold %.1f ps" \
    $round $resize_steps [llength $over] [sta::worst_slack -max] $hold_slack]
  set setup_slack [sta::worst_slack -max]
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_slack < $eco1_hold_margin} {
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $eco1_hold_margin
    set_dont_use $dont_use_cells
    incr hold_repairs
  }
  set changes [changes_since $round_cells $round_nets]
  if {![llength [dict get $changes touched]]} {
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    break
  }
  legalize_changed
  route_changes $round_cells $round_nets "eco1 round $round"
}
drt::check_drc -output_file $out/6_eco1_drc.rpt
set changes [changes_since $routed_cells $routed_nets]
set added [dict get $changes added]
set removed [dict get $changes removed]
set resized [dict get $changes resized]
set moved [dict get $changes moved]
set touched [dict get $changes touched]
puts "eco1: $added cells added, $removed removed, $resized resized, $moved moved, [llength $touched] nets rerouted against release 1.0"

write_db $out/6_eco1.odb
write_def $out/6_eco1.def
write_verilog $out/6_eco1.v

# reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach port $north_inputs {
  puts "after\n[port_row $port]"
}
report_clock_figures
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -from $north_inputs -format end -group_path_count 5
report_checks -path_delay min -from $north_inputs -format end -group_path_count 5
report_design_area
report_hold_buffers

# figures for the flow check and the ECO's record
set drc_count 0
set drc_file [open $out/6_eco1_drc.rpt]
foreach line [split [read $drc_file] "\n"] {
  if {[string match "violation type*" [string trim $line]]} {
    incr drc_count
  }
}
close $drc_file
set worst_north 0.0
foreach port $north_inputs {
  set worst_north [expr {max($worst_north, [load_slew [port_buffer_of $port]])}]
}
set summary [open $out/6_eco1.summary w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "router_violations $drc_count"
puts $summary "north_input_slew_ps [format %.1f $worst_north]"
puts $summary "north_input_slew_limit_ps [format %.1f $north_input_slew_limit]"
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "nets_touched [llength $touched]"
close $summary
