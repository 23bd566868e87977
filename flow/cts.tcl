set flow_stage cts
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the tree builder would give the SRAM clock pins a macro tree of their own, clocked well
# before the flops. Each pin gets a buffer beside it instead, and the tree balances that
# buffer's input with the register clock pins.
set macro_clocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin name]]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] "clock_macro_$macro_clocks"]
    lassign [$iterm getAvgXY] valid x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set leaf [odb::dbNet_create $block "clock_macro_net_$macro_clocks"]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    incr macro_clocks
  }
}
puts "clock tree: $macro_clocks macro clock pins behind buffers of their own"

# trunk to the register centroid
set port_net [[$block findBTerm $clock_port] getNet]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$port_net getITerms] {
  lassign [$iterm getAvgXY] valid x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
set centroid [list [expr {$sum_x / $sinks / $dbu}] [expr {$sum_y / $sinks / $dbu}]]
lassign [[$block findBTerm $clock_port] getFirstPinLocation] valid port_x port_y
set start [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]
set length [expr {abs([lindex $centroid 0] - [lindex $start 0]) + abs([lindex $centroid 1] - [lindex $start 1])}]
set stages [expr {int(ceil($length / $trunk_step)) + 1}]

set trunk_span [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $trunk_span *2] -spacing [list $trunk_span *2]
set loads [$port_net getITerms]
set source $port_net
set trunk_nets {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set share [expr {double($stage - 1) / ($stages - 1)}]
  set x [expr {[lindex $start 0] + $share * ([lindex $centroid 0] - [lindex $start 0])}]
  set y [expr {[lindex $start 1] + $share * ([lindex $centroid 1] - [lindex $start 1])}]
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] "clock_trunk_$stage"]
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set source [odb::dbNet_create $block "clock_trunk_net_$stage"]
  $source setSigType CLOCK
  [$buffer findITerm Y] connect $source
  lappend trunk_nets $source
}
foreach iterm $loads {
  $iterm connect $source
}
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
assign_ndr -ndr clock_trunk -net [$port_net getName]
puts [format "clock tree: trunk of %d buffers from (%.1f, %.1f) to the centroid (%.1f, %.1f)" \
  $stages {*}$start {*}$centroid]
global_connect
detailed_placement

# trees from the clock ports, with any options that the tool adds beyond OpenROAD's
set tool_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
  set tool_options [cts_tool_options $max_skew]
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf $trunk_buffer -apply_ndr $tree_ndr {*}$tool_options

# constraints behind the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# the tree hangs each SRAM clock buffer under a leaf buffer, a level below the flops. Each
# one then takes the level, that leaf's net or the net above it, and the size that bring its
# pin nearest the mean arrival at the flops.
proc macro_clock_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_macro_* [$inst getName]]} {
      set sink [lindex [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"] 0]
      dict set arrivals [$inst getName] [get_property $sink arrival_max_rise]
    }
  }
  return $arrivals
}

proc set_macro_clocks {choice} {
  set block [ord::get_db_block]
  dict for {name setting} $choice {
    lassign $setting net master
    set inst [$block findInst $name]
    [$inst findITerm A] connect $net
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
}

set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set mean_arrival [expr {$total / $count}]

set levels {}
foreach inst [$block getInsts] {
  if {[string match clock_macro_* [$inst getName]]} {
    set leaf_net [[$inst findITerm A] getNet]
    set parent_net $leaf_net
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set parent_net [[[$iterm getInst] findITerm A] getNet]
      }
    }
    dict set levels [$inst getName] [list $leaf_net $parent_net]
  }
}
set best {}
foreach level {0 1} {
  foreach master $macro_clock_buffers {
    set choice {}
    dict for {name nets} $levels {
      dict set choice $name [list [lindex $nets $level] $master]
    }
    set_macro_clocks $choice
    dict for {name arrival} [macro_clock_arrivals] {
      set miss [expr {abs($arrival - $mean_arrival)}]
      if {![dict exists $best $name] || $miss < [lindex [dict get $best $name] 0]} {
        dict set best $name [list $miss [lindex [dict get $levels $name] $level] $master]
      }
    }
  }
}
set choice {}
set worst 0.0
dict for {name found} $best {
  dict set choice $name [lrange $found 1 2]
  set worst [expr {max($worst, [lindex $found 0])}]
}
set_macro_clocks $choice
puts [format "clock tree: %d macro clock buffers within %.1f ps of the mean flop arrival, %.1f ps" \
  [dict size $choice] $worst $mean_arrival]
report_clock_figures
repair_clock_nets
estimate_parasitics -placement

repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# chain hops after legalization, and hold on the scan inputs that moved
set chains [read_chains $out/3_place_chains.json]
for {set round 1} {$round <= $rechain_rounds} {incr round} {
  lassign [scan_rechain $chains $rechain_hop $rechain_reach] chains reversed longest
  puts [format "scan chains: round %d, %d runs reversed, longest hop %.1f um" $round $reversed $longest]
  if {$reversed == 0} {
    break
  }
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
}
write_chains $out/scan_chains.json $chains
global_connect
check_placement

write_db $out/4_cts.odb
write_def $out/4_cts.def

# reports
estimate_parasitics -placement
report_clock_figures
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

report_hold_buffers
