set flow_stage pdn
source $::env(FLOW_DIR)/load.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# One array of bumps at the bump pitch carries both rails, which alternate along each row and
# each column. The rows start at the north edge, where the macro row and the densest logic draw
# most, so that every column has a bump of each rail within one pitch of that edge.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set top [expr {$die_height - $bump_size}]
proc bump_net {column row} {
  return [lindex $::corner_bump_nets [expr {($column + $row) % 2}]]
}

# mesh under the bumps
# The M8 and M9 pitch divides the bump pitch, so that every bump sits alike on the mesh, centred
# on the gap between a VDD strap and the VSS strap after it. pdngen centres the first strap of a
# pitch, the VSS one, on the offset.
if {abs(fmod($bump_pitch, $mesh_pitch)) > 1e-6} {
  error "the mesh pitch $mesh_pitch does not divide the bump pitch $bump_pitch"
}
set core [$block getCoreArea]
set mesh_shift [expr {($mesh_pitch + $mesh_width + $mesh_spacing) / 2}]
set m8_offset [expr {fmod($top - [$core yMin] / double($dbu) - $mesh_shift, $mesh_pitch)}]
set m9_offset [expr {fmod($x0 - [$core xMin] / double($dbu) - $mesh_shift, $mesh_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts where pdngen would leave 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro grid
define_pdn_grid -name macros -voltage_domains CORE -macro -default
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing $m5_spacing -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# bump and source files
set bumps [open $out/bumps.csv w]
puts $bumps "net,x,y,size"
foreach net {VDD VSS} volts [list $supply_volts 0] {
  set sources [open $out/$net.vsrc w]
  for {set i 0} {$i < $columns} {incr i} {
    for {set row 0} {$row < $rows} {incr row} {
      if {[bump_net $i $row] eq $net} {
        set x [expr {$x0 + $i * $bump_pitch}]
        set y [expr {$top - $row * $bump_pitch}]
        puts $bumps [format "%s,%.2f,%.2f,%.1f" $net $x $y $bump_size]
        puts $sources [format "%.2f, %.2f, %.1f, %.3f" $x $y $bump_size $volts]
      }
    }
  }
  close $sources
}
close $bumps

# sign-off feed points
# A pad feeds every crossing of its rail's M8 and M9 straps beneath it, not only the row
# through its centre, whose vias would otherwise carry all of the pad's current.
set points [open $out/power_sources.toml w]
puts $points "\[power.sources\]"
foreach net {VDD VSS} {
  set columns_top {}
  set rows_below {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq [lindex $supply_layers end]} {
        lappend columns_top [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } elseif {$layer eq [lindex $supply_layers 0]} {
        lappend rows_below [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set columns_top [lsort -real -unique $columns_top]
  set rows_below [lsort -real -unique $rows_below]
  set feeds {}
  set counts {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set row 0} {$row < $rows} {incr row} {
      if {[bump_net $i $row] ne $net} {
        continue
      }
      set x [expr {$x0 + $i * $bump_pitch}]
      set y [expr {$top - $row * $bump_pitch}]
      set count 0
      foreach strap_x $columns_top {
        if {abs($strap_x - $x) >= $bump_size / 2} {
          continue
        }
        foreach strap_y $rows_below {
          if {abs($strap_y - $y) < $bump_size / 2} {
            lappend feeds [format "\[\"%s\", %.3f, %.3f\]" [lindex $supply_layers end] $strap_x $strap_y]
            incr count
          }
        }
      }
      lappend counts $count
    }
  }
  set counts [lsort -integer -unique $counts]
  if {[llength $counts] != 1 || $counts == 0} {
    error "the $net bumps have [join $counts {, }] feed points, where each must have the same number"
  }
  puts "feed points: $net, [llength $feeds] in all, $counts under each bump"
  puts $points "$net = \[[join $feeds ", "]\]"
}
close $points

write_db $out/2_pdn.odb
write_def $out/2_pdn.def
