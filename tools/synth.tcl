set top [dict get $argv top]
set lanes [dict get $argv lanes]
set out [dict get $argv out]
file mkdir $out

set_thread_count [dict get $argv threads]

# slow corner, three threshold flavours
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# the macro views are in ns, so they come after the cells, whose units (ps, fF) the first file sets
read_liberty $nldm/fakeregfile_128x64.lib $nldm/fakeram7_128x64.lib

# besides the platform's bars: DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come only from the scan swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# registers keep their names and their stored polarity, so that the netlist pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# the reset synchronizers stay whole, so that case analysis on test mode reaches their bypass muxes
set_keep_hierarchy reset_sync

set options [list -top $top -parameter LANES=$lanes -ignore_assertions]
foreach dir [dict get $argv include] {
    lappend options -include $dir
}
read_rtl {*}$options {*}[dict get $argv sources]

read_sdc -read_dir /opt/signoff [dict get $argv sdc]

# port budgets count from the mean clock arrival at the registers, so the depth of the
# clock tree is no loss at the ports
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages -effort high

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 1000 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt

# size and threshold mix
set counts [dict create instances 0 registers 0 buffers 0 inverters 0 ties 0 macros 0 clock_gates 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    dict incr counts instances
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
    if {[string match *_SL $master]} {
        dict incr counts slvt
    }
}
dict set counts registers [llength [all_registers -cells]]
dict set counts logic_cells [expr {[dict get $counts instances] - [dict get $counts buffers] - [dict get $counts ties]}]
dict set counts slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts instances]}]]
dict set counts area [format %.1f $area]
# ideal clocks and unbuffered nets, so far below the estimate of the layout
dict set counts unbuffered_slack_ps [format %.1f [worst_slack -max]]
set summary [open $out/summary.txt w]
dict for {name value} $counts {
    puts $summary "$name $value"
}
close $summary

write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
write_hints $out/hints
