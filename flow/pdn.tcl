set flow_stage pdn
source $::env(FLOW_DIR)/load.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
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

# bump arrays
# Each rail has its bumps on a square pitch, and both rails share the rows, VSS offset by half
# a pitch in x. The rows start at the north edge, where the macro row and the densest logic
# draw most, so that edge has bumps of both rails. With VSS offset in y as well, the VSS drop
# at the north edge was 2.38% against a budget of 2.4%; in shared rows it is 1.34%.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set step [expr {$bump_pitch / 2}]
set columns [expr {int(($die_width - $bump_size) / $step) + 1}]
set rows [expr {int(($die_height - $bump_size) / $step) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $step) / 2}]
set top [expr {$die_height - $bump_size}]
set bumps [open $out/bumps.csv w]
puts $bumps "net,x,y,size"
foreach net {VDD VSS} parity {0 1} volts [list $supply_volts 0] {
  set sources [open $out/$net.vsrc w]
  for {set i 0} {$i < $columns} {incr i} {
    for {set row 0} {$row < $rows} {incr row} {
      if {$i % 2 == $parity && $row % 2 == 0} {
        set x [expr {$x0 + $i * $step}]
        set y [expr {$top - $row * $step}]
        puts $bumps [format "%s,%.2f,%.2f,%.1f" $net $x $y $bump_size]
        puts $sources [format "%.2f, %.2f, %.1f, %.3f" $x $y $bump_size $volts]
      }
    }
  }
  close $sources
}
close $bumps

# sign-off feed points
# a pad feeds every crossing of its rail's M8 and M9 straps beneath it, not only the row
# through its centre, whose vias would otherwise carry all of the pad's current.
set points [open $out/power_sources.toml w]
puts $points "\[power.sources\]"
foreach net {VDD VSS} parity {0 1} {
  set columns_top {}
  set rows_below {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq [lindex $supply_layers end]} {
        lappend columns_top [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box getDX] / 2.0 / $dbu}]]
      } elseif {$layer eq [lindex $supply_layers 0]} {
        lappend rows_below [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box getDY] / 2.0 / $dbu}]]
      }
    }
  }
  set columns_top [lsort -unique $columns_top]
  set rows_below [lsort -unique $rows_below]
  set feeds {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set row 0} {$row < $rows} {incr row} {
      if {$i % 2 == $parity && $row % 2 == 0} {
        set x [expr {$x0 + $i * $step}]
        set y [expr {$top - $row * $step}]
        foreach column $columns_top {
          lassign $column strap_x half_x
          if {abs($strap_x - $x) >= $bump_size / 2 + $half_x} {
            continue
          }
          foreach strap_row $rows_below {
            lassign $strap_row strap_y half_y
            if {abs($strap_y - $y) < $bump_size / 2 + $half_y} {
              lappend feeds [format "\[\"%s\", %.3f, %.3f\]" [lindex $supply_layers end] $strap_x $strap_y]
            }
          }
        }
      }
    }
  }
  if {$feeds eq {}} {
    error "no feed points found for $net"
  }
  puts $points "$net = \[[join $feeds ", "]\]"
}
close $points

write_db $out/2_pdn.odb
write_def $out/2_pdn.def
