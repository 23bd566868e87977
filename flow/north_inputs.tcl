# North input buffers
# The timing views and flat timing part at a north input whose buffer drives a long wire
# with a slow slew, since the two timers read the slew tables of the first gates apart. The
# flow keeps each buffer near its loads and sizes it until the slew at its loads is under
# the bound, so that the port net carries the long wire from the scheduler's own driver.

proc is_port_buffer {cell} {
  set master [get_property $cell ref_name]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc load_pins {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  return [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
}

# the buffers between a port and its first gate, hold buffers included
proc port_chain {port} {
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set chain {}
  while {[llength $loads] == 1 && [is_port_buffer [get_cells -of_objects $loads]]} {
    set cell [get_cells -of_objects $loads]
    lappend chain $cell
    set loads [load_pins $cell]
  }
  if {![llength $chain]} {
    error "north inputs: [get_full_name $port] has no buffer"
  }
  return $chain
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
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  set pins [load_pins $cell]
  foreach pin $pins {
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# A chain whose last buffer stands further than the reach from the centre of its loads
# moves towards them along the line between, so that it ends at the reach. Every buffer
# of the chain takes the same step, so that none of them is left to drive the long wire.
proc move_north_buffers {ports reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach port $ports {
    set chain [port_chain $port]
    set box [[$block findInst [get_full_name [lindex $chain end]]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [load_centre [lindex $chain end]] load_x load_y
    set distance [expr {hypot($load_x - $x, $load_y - $y) / $dbu}]
    if {$distance <= $reach} {
      continue
    }
    set step [expr {1.0 - $reach / $distance}]
    foreach cell $chain {
      set inst [$block findInst [get_full_name $cell]]
      lassign [$inst getLocation] cell_x cell_y
      $inst setLocation [expr {round($cell_x + $step * ($load_x - $x))}] [expr {round($cell_y + $step * ($load_y - $y))}]
      incr moved
    }
  }
  return $moved
}

# Each buffer of a port's chain that stands further than the reach from the centre of its
# own loads moves towards them, to the reach. It serves where a wire too long for any size
# is left between two buffers of a chain.
proc spread_north_chain {port reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach cell [port_chain $port] {
    set inst [$block findInst [get_full_name $cell]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [load_centre $cell] load_x load_y
    set distance [expr {hypot($load_x - $x, $load_y - $y) / $dbu}]
    if {$distance <= $reach} {
      continue
    }
    set step [expr {1.0 - $reach / $distance}]
    lassign [$inst getLocation] cell_x cell_y
    $inst setLocation [expr {round($cell_x + $step * ($load_x - $x))}] [expr {round($cell_y + $step * ($load_y - $y))}]
    incr moved
  }
  return $moved
}

# The next larger buffer of the same flavour. A hold buffer gives a slow edge at every size,
# so one over the bound becomes the smallest plain buffer. The hold repair that follows
# puts back what hold still needs, and at the north inputs it needed none in the last run.
proc larger_buffer {cell sizes} {
  set master [get_property $cell ref_name]
  if {[regexp {^HB[0-9]xp67_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return [lindex $sizes 0]_ASAP7_75t_$flavour
  }
  if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    return ""
  }
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavour
}

# Each buffer over the bound takes the next size up until it meets the bound or none is
# left. It returns the number of steps and the ports still over.
proc size_north_buffers {ports bound sizes} {
  set steps 0
  set over {}
  foreach port $ports {
    foreach cell [port_chain $port] {
      while {[load_slew $cell] > $bound} {
        set master [larger_buffer $cell $sizes]
        if {$master eq ""} {
          break
        }
        replace_cell $cell $master
        incr steps
      }
    }
    if {[chain_slew $port] > $bound} {
      lappend over [get_full_name $port]
    }
  }
  return [list $steps $over]
}

proc worst_north_slew {ports} {
  set worst 0.0
  foreach port $ports {
    set worst [expr {max($worst, [chain_slew $port])}]
  }
  return $worst
}
