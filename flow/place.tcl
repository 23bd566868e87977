set flow_stage place
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# units at their edges
# each edge gets a region that holds its units but stays open to other cells
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_height [[$block getDieArea] yMax]
set members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit edge} $edge_units {
    if {[string match "$unit.*" $name]} {
      dict lappend members $edge $inst
    }
  }
}
set depth [expr {int($edge_depth * $dbu)}]
set half [expr {int($edge_half * $dbu)}]
dict for {edge insts} $members {
  if {$edge eq "east"} {
    set middle [expr {int(([lindex $east_span 0] + [lindex $east_span 1]) / 2 * $die_height)}]
    set box [list [expr {[$core xMax] - $depth}] [expr {$middle - $half}] [$core xMax] [expr {$middle + $half}]]
  } else {
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set box [list [expr {$middle - $half}] [$core yMin] [expr {$middle + $half}] [expr {[$core yMin] + $depth}]]
  }
  set region [odb::dbRegion_create $block "edge_$edge"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region "edge_group_$edge"]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "edge units: [llength $insts] cells at the $edge edge"
}

# placement, then scan chains
global_placement -density $place_density -timing_driven
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
scan_stitch $out/3_place_chains.json

# a buffer at every port that switches; clock ports are left to the tree
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# scan_en buffer tree
set_max_fanout $scan_enable_fanout [get_ports scan_en]
estimate_parasitics -placement
repair_design

# north input buffers near their loads, then sized on the placement's wires
source $::env(FLOW_DIR)/north_inputs.tcl
set north_inputs [get_ports -filter "direction == input" $north_pins]
puts "north inputs: [move_north_buffers $north_inputs $north_input_reach] buffers moved towards their loads"
detailed_placement
estimate_parasitics -placement
lassign [size_north_buffers $north_inputs $north_input_slew_limit $north_input_buffer_sizes] steps over
puts "north inputs: $steps size steps, [llength $over] over the bound: $over"
detailed_placement
global_connect
check_placement

write_db $out/3_place.odb
write_def $out/3_place.def

# reports
estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

global_route -allow_congestion -verbose -congestion_report_file $out/3_place_congestion.rpt

# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner typical -vsrc $out/$net.vsrc
}
