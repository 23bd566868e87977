set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
set_thread_count 6

# settings up to this stage
foreach earlier {floorplan pdn place cts route} {
  source $::env(FLOW_DIR)/settings/$earlier.tcl
  if {$earlier eq $flow_stage} {
    break
  }
}

# libraries
set cell_vts {L R SL}
set macro_masters {fakeregfile_128x64 fakeram7_128x64}
set lib_families {AO INVBUF OA SIMPLE SEQ}
set corner_tags {slow SS fast FF typical TT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICGx*DC_ASAP7*}
set clock_wire_layer M5

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

define_corners {*}[dict keys $corner_tags]
dict for {corner tag} $corner_tags {
  foreach vt $cell_vts {
    foreach family $lib_families {
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_*.lib*]] 0]
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# design
if {[info exists ::env(FLOW_IN)]} {
  read_db $::env(FLOW_IN)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design rrb
}
# constraints
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }

  # With the test inputs left free, scan enable is cut from timing: the tester holds it
  # steady around every capture. Shift paths through SI are still timed. The scan ports'
  # paths between the two clocks are cut in the constraints themselves.
  if {[info exists ::env(FREE_TEST_INPUTS)]} {
    set_false_path -from [get_ports scan_en]
  }
}

# clock latency and skew
proc report_clock_figures {} {
  foreach kind {-early -late} {
    set_timing_derate $kind 1.0
    set_timing_derate $kind -cell_delay 1.0 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
  }
  foreach corner {slow fast} {
    puts "clock figures at the $corner corner, derates off"
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
  }
  read_constraints
}

# hold buffer area
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "hold buffers: %.1f um2 of %.1f um2 of cells (%.2f%%, limit %.1f%%)" \
    $hold_area $cell_area [expr {100 * $hold_area / $cell_area}] $::hold_buffer_limit_pct]
}

if {$flow_stage eq "route"} {
  set ::clock_tree_built 1
}
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
