set flow_stage floorplan
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl

# outline
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $platform/openRoad/make_tracks.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# rows are cut to whole sites inside the core box, so a box off the site grid would move the outline
foreach have [list $core_x $core_y [expr {$core_x + $core_width}] $core_top] want $core_box {
  if {abs($have - $want) > 0.0005} {
    error "core [format {%.3f %.3f %.3f %.3f} $core_x $core_y [expr {$core_x + $core_width}] $core_top] is not the settings' core_box $core_box"
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}

# starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: core %.3f x %.3f um, cells %.1f um2 and macros %.1f um2 fill %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]

# macros by master and name
proc macro_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc snap {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc track_grid {layer axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

# macro pins sit on the tracks of their layer, and no vertical track below or above may run
# just inside the pin edge, where the router's vias met the macro's own supply stripes. The
# macro moves toward its channel for this, never toward the neighbour at its back.
proc place_facing {inst x y orientation} {
  global pin_hor_layer pin_access_layers pin_track_clearance
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set pin_y 1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      set pin_y [expr {min($pin_y, ([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
    }
  }
  lassign [track_grid $pin_hor_layer y] y_origin y_step
  set y [expr {round([snap $y $y_step [expr {$y_origin - $pin_y}]] * 1000) / 1000.0}]

  set inward [expr {$orientation eq "MY" ? -1 : 1}]
  for {set step 0} {$step < 200} {incr step} {
    set shifted [expr {$x - $inward * $step * 0.001}]
    set edge [expr {$orientation eq "MY" ? $shifted + $width : $shifted}]
    set clear 1
    foreach layer $pin_access_layers {
      lassign [track_grid $layer x] origin pitch
      set offset [expr {round($inward * ($origin - $edge) * 1000)}]
      set pitch_nm [expr {round($pitch * 1000)}]
      set inside [expr {($offset % $pitch_nm + $pitch_nm) % $pitch_nm}]
      if {$inside > 0 && $inside < round($pin_track_clearance * 1000)} {
        set clear 0
      }
    }
    if {$clear} {
      break
    }
  }
  set x [expr {round($shifted * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# north row of pairs
lassign [macro_size $bank_macro] bank_width bank_height
set columns 9
set column_pitch [snap [expr {$core_width / $columns}] $site_width 0]
set bank_channel [expr {$column_pitch - 2 * $bank_width - $macro_back_gap}]
set north_y [snap [expr {$core_top - $bank_height}] $row_height $core_y]
set group_column [expr {$columns / 2}]
puts [format "north row: column pitch %.3f um, pair channel %.3f um" $column_pitch $bank_channel]

proc column_of_bank {bank} {
  global group_column
  return [expr {$bank < $group_column ? $bank : $bank + 1}]
}

# pairs stand a little apart at their backs, since obstructions that nearly touch break
# spacing once a macro has moved a few nanometres
proc place_pair {lo hi column} {
  global core_x core_width columns column_pitch bank_width north_y macro_back_gap
  set left [expr {$core_x + $column * $column_pitch + $macro_back_gap / 2}]
  set right [expr {$core_x + ($column + 1) * $column_pitch - $macro_back_gap / 2}]
  if {$column == 0} {
    set left $core_x
  }
  if {$column == $columns - 1} {
    set right [expr {$core_x + $core_width}]
  }
  place_facing $lo $left $north_y MY
  place_facing $hi [expr {$right - $bank_width}] $north_y R0
}

foreach inst [find_macros $bank_macro {g_bank\[[0-9]+\]\.u_bucket_lo}] {
  regexp {g_bank\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> bank
  set hi [lindex [find_macros $bank_macro "g_bank\\\[$bank\\\]\\.u_bucket_hi"] 0]
  place_pair $inst $hi [column_of_bank $bank]
}
place_pair [lindex [find_macros $bank_macro {u_group_lo}] 0] [lindex [find_macros $bank_macro {u_group_hi}] 0] $group_column

# estimator row
lassign [macro_size $estimator_macro] estimator_width estimator_height
set estimator_channel [expr {$column_pitch - $estimator_width - $macro_back_gap / 2}]
set estimator_y [snap [expr {$north_y - $lane_band * $core_height - $estimator_height}] $row_height $core_y]

proc place_estimator {inst column y} {
  global core_x column_pitch estimator_channel
  set left [expr {$core_x + $column * $column_pitch + $estimator_channel}]
  if {$column == $::columns - 1} {
    set left [expr {$::core_x + $::core_width - $::estimator_width}]
  }
  place_facing $inst $left $y R0
}

foreach inst [find_macros $estimator_macro {g_bank\[[0-9]+\]\.u_estimator}] {
  regexp {g_bank\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> bank
  place_estimator $inst [column_of_bank $bank] $estimator_y
}
place_estimator [lindex [find_macros $estimator_macro {u_group_limits}] 0] $group_column $estimator_y
place_estimator [lindex [find_macros $estimator_macro {u_scratch}] 0] $group_column \
  [expr {$estimator_y - $estimator_height - $macro_back_gap}]

set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      puts "macro [$inst getName] has no place"
      incr unplaced
    }
    $inst setPlacementStatus FIRM
  }
}
if {$unplaced > 0} {
  error "$unplaced macros left unplaced"
}

# pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set north_middle [expr {$core_x + ($group_column + 0.5) * $column_pitch}]
set north_half [expr {$north_span * $die_width / 2}]
set_io_pin_constraint -pin_names [port_names $north_pins] \
  -region [format "top:%.2f-%.2f" [expr {$north_middle - $north_half}] [expr {$north_middle + $north_half}]]
set east_top [expr {min([lindex $east_span 1] * $die_height, $estimator_y - 2 * $macro_halo_y)}]
set_io_pin_constraint -pin_names [port_names $east_pins] \
  -region [format "right:%.2f-%.2f" [expr {[lindex $east_span 0] * $die_height}] $east_top]
set_io_pin_constraint -pin_names [port_names $test_pins] \
  -region [format "bottom:%.2f-%.2f" [expr {$die_width * (0.5 - $test_span / 2)}] [expr {$die_width * (0.5 + $test_span / 2)}]]

# southwest corner
set pin_x $corner_pin_offset
foreach name $corner_pins {
  place_pin -pin_name $name -layer $pin_ver_layer -location [list $pin_x 0] -force_to_die_boundary
  set pin_x [expr {$pin_x + $corner_pin_offset}]
}

# chain ports along the south edge
set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_begin [expr {$pin_x + $corner_pin_offset}]
set step [expr {($die_width - $south_begin - $corner_pin_offset) / [llength $chain_ports]}]
set pin_x [expr {$south_begin + $step / 2}]
foreach name $chain_ports {
  place_pin -pin_name $name -layer $pin_ver_layer -location [list $pin_x 0] -force_to_die_boundary
  set pin_x [expr {$pin_x + $step}]
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 4 -min_distance_in_tracks

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# scan flops
scan_swap

# outline record
set record [open $out/1_floorplan.json w]
puts $record [format "\{\"cell_area_um2\": %.3f, \"macro_area_um2\": %.3f, \"core_width_um\": %.3f, \"core_height_um\": %.3f, \"utilization\": %.4f, \"aspect_ratio\": %.4f\}" \
  $cell_area $macro_area $core_width $core_height $utilization [expr {$core_width / $core_height}]]
close $record

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
