set flow_stage route
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/ir.tcl

# extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# logic at the activity of the march on the final netlist, macros at their test power
lassign $::env(IR_WINDOW) window_start window_end
read_vcd -scope mbist_netlist_tb/dut -nets -begin_time $window_start -end_time $window_end $::env(IR_ACTIVITY)
report_activity_annotation
report_power -corner $ir_corner
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $mbist_macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $mbist_macro_power $master] -corner $ir_corner
    incr macro_count
  }
}
puts "mbist macros: $macro_count"

# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $ir_corner -vsrc $out/$net.vsrc
}
