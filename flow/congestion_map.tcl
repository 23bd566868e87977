set flow_stage route
source $::env(FLOW_DIR)/load.tcl
set_thread_count $::env(MAP_THREADS)

# The routed database keeps no gcell usage, so the route stage is run again on its input
# up to its last global route, and that grid is read back. The stage's report is written
# again by the last global route, so the two reports can be compared.
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 -verbose -congestion_report_file $::env(MAP_REPORT)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_iterations 50 -verbose -congestion_report_file $::env(MAP_REPORT)

# usage and capacity of each gcell, by direction
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set layers {}
foreach name [split $signal_layers -] {
  lappend layers [$tech findLayer $name]
}
set first [lindex $layers 0]
set last [lindex $layers end]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$first getRoutingLevel]
      && [$layer getRoutingLevel] < [$last getRoutingLevel]} {
    lappend layers $layer
  }
}
set layers [lsort -unique $layers]

set map [open $::env(MAP_FILE) w]
puts $map "# dbu $dbu layers [lmap layer $layers {$layer getName}]"
puts $map "x0 y0 x1 y1 h_usage h_capacity v_usage v_capacity"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set figures {h_usage 0 h_capacity 0 v_usage 0 v_capacity 0}
    foreach layer $layers {
      set side [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
      dict incr figures ${side}_usage [expr {int([$grid getUsage $layer $i $j])}]
      dict incr figures ${side}_capacity [expr {int([$grid getCapacity $layer $i $j])}]
    }
    puts $map "[lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1] [dict values $figures]"
  }
}
close $map
