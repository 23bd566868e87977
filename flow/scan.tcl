proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      return [list flop [clock_source $clock]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [llength [[$inst getMaster] getMTerms]] > 4} {
      return {logic {}}
    }
    set net [$input getNet]
  }
  return {none {}}
}

# synchronizer first stages
proc synchronizer_first_stage {inst clock} {
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind eq "flop" && $source ne $clock} {
    return 1
  }
  if {$kind eq "port" && [lsearch -exact $::asynchronous_inputs $source] >= 0} {
    return 1
  }
  return 0
}

proc scan_swap {} {
  global scan_clocks
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {[lsearch -exact $scan_clocks $clock] < 0} {
      dict lappend left "$master on '$clock'" [$inst getName]
      continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      dict lappend left "$master on '$clock'" [$inst getName]
      continue
    }
    # swapMaster refuses masters with more pins, so the flop is made anew under its own name
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # clock gates open in shift
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set enable [$inst findITerm SE]
      set net [$enable getNet]
      if {$net eq "NULL" || [tied_off $net]} {
        $enable disconnect
        $enable connect $scan_enable
        incr gates
      }
    }
  }

  puts "scan swap: $swapped flops to scan flops, $gates clock gates tied to scan_en"
  dict for {kind names} $left {
    puts "scan swap: left out [llength $names] $kind, first [lindex $names 0]"
  }
}

proc tied_off {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc center_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc hop {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# serpentine through a block
proc serpentine {cells height {axis 1} {reverse 0} {turn 0}} {
  set across [expr {1 - $axis}]
  set bands [dict create]
  foreach cell $cells {
    dict lappend bands [expr {int([lindex $cell 2 $axis] / $height)}] $cell
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$reverse} {
    set keys [lreverse $keys]
  }
  set path {}
  set forward [expr {!$turn}]
  foreach band $keys {
    set sorted [lsort -real -index [list 2 $across] [dict get $bands $band]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend path {*}$sorted
    set forward [expr {!$forward}]
  }
  return $path
}

proc path_hop {path} {
  set longest 0.0
  for {set index 1} {$index < [llength $path]} {incr index} {
    set longest [expr {max($longest, [hop [lindex $path $index 2] [lindex $path [expr {$index - 1}] 2]])}]
  }
  return $longest
}

# band heights and directions
# A band that a macro or an empty strip cuts leaves a long hop at its turn, so
# several band heights are tried and the shortest longest hop wins.
proc serpentines {cells} {
  set paths {}
  foreach height $::scan_band_heights {
    foreach axis {1 0} {
      foreach reverse {0 1} {
        foreach turn {0 1} {
          lappend paths [serpentine $cells $height $axis $reverse $turn]
        }
      }
    }
  }
  return $paths
}

# chain order
# clk flops come first and ring_clk flops after them. The bands run the way that gives the
# shortest longest hop, the crossing between the clocks included.
proc chain_order {cells} {
  set parts {}
  foreach clock $::scan_clocks {
    set part {}
    foreach cell $cells {
      if {[lindex $cell 1] eq $clock} {
        lappend part $cell
      }
    }
    if {[llength $part] > 0} {
      lappend parts $part
    }
  }
  set orders [serpentines [lindex $parts 0]]
  foreach part [lrange $parts 1 end] {
    set joined {}
    foreach before $orders {
      foreach after [serpentines $part] {
        lappend joined [concat $before $after]
      }
    }
    set orders $joined
  }
  set best {}
  set best_hop 1e30
  foreach order $orders {
    set longest [path_hop $order]
    if {$longest < $best_hop} {
      set best_hop $longest
      set best $order
    }
  }
  return $best
}

proc longest_hop {chains} {
  set longest 0.0
  foreach order $chains {
    for {set index 1} {$index < [llength $order]} {incr index} {
      set distance [hop [lindex $order $index 2] [lindex $order [expr {$index - 1}] 2]]
      if {$distance > $longest} {
        set longest $distance
      }
    }
  }
  return $longest
}

# equal chains on a grid
proc grid_chains {cells slabs rows} {
  set count [llength $cells]
  set chain_count [expr {$slabs * $rows}]
  set by_x [lsort -real -index {2 0} $cells]
  set chains {}
  for {set slab 0} {$slab < $slabs} {incr slab} {
    set first [expr {$slab * $rows}]
    set begin [expr {$first * $count / $chain_count}]
    set end [expr {($first + $rows) * $count / $chain_count}]
    set by_y [lsort -real -index {2 1} [lrange $by_x $begin [expr {$end - 1}]]]
    for {set row 0} {$row < $rows} {incr row} {
      set chain [expr {$first + $row}]
      set start [expr {$chain * $count / $chain_count - $begin}]
      set size [expr {($chain + 1) * $count / $chain_count - $chain * $count / $chain_count}]
      lappend chains [chain_order [lrange $by_y $start [expr {$start + $size - 1}]]]
    }
  }
  return $chains
}

# grid with the shortest hops
proc scan_order {} {
  global scan_chains scan_grids
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    lappend cells [list $inst $clock [center_of $inst] [synchronizer_first_stage $inst $clock]]
  }
  if {[llength $cells] < $scan_chains} {
    error "scan stitch: [llength $cells] scan flops for $scan_chains chains"
  }
  set best {}
  set best_hop 1e30
  foreach grid $scan_grids {
    lassign $grid slabs rows
    if {$slabs * $rows != $scan_chains} {
      error "scan stitch: a grid of $slabs by $rows blocks for $scan_chains chains"
    }
    set chains [grid_chains $cells $slabs $rows]
    set longest [longest_hop $chains]
    puts [format "scan order: grid %d x %d, longest hop %.1f um" $slabs $rows $longest]
    if {$longest < $best_hop} {
      set best $chains
      set best_hop $longest
    }
  }
  return $best
}

proc place_near {inst place} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $place x y
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign [$bterm getFirstPinLocation] placed x y
  return $x
}

proc scan_stitch {chain_file} {
  global scan_chains lockup_master port_buffer
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chains [scan_order]

  # ports by first flop
  set ports {}
  for {set port 0} {$port < $scan_chains} {incr port} {
    lappend ports [list $port [port_x "scan_in\[$port\]"]]
  }
  set ports [lsort -integer -index 1 $ports]
  set starts {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend starts [list $chain [lindex $chains $chain 0 2 0]]
  }
  set starts [lsort -real -index 1 $starts]
  set port_of [dict create]
  foreach start $starts port $ports {
    dict set port_of [lindex $start 0] [lindex $port 0]
  }

  set lockups 0
  set records {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set port [dict get $port_of $chain]

    # a chain must not end on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    if {[lindex $order $end 3]} {
      for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
        if {![lindex $order $index 3] && [lindex $order $index 1] eq [lindex $order $end 1]} {
          set moved [lindex $order $index]
          set order [lreplace $order $index $index [lindex $order $end]]
          set order [lreplace $order $end $end $moved]
          break
        }
      }
    }

    # scan_in buffer
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_in_buffer_$port"]
    [$buffer findITerm A] connect [$block findNet "scan_in\[$port\]"]
    set source [odb::dbNet_create $block "scan_in_net_$port"]
    [$buffer findITerm Y] connect $source
    place_near $buffer [lindex $order 0 2]

    set previous ""
    set entries {}
    foreach cell $order {
      lassign $cell inst clock place
      if {$previous ne "" && [lindex $previous 1] ne $clock} {
        # lockup latch open while the launching clock is low
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$port"]
        place_near $latch [lindex $previous 2]
        [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
        [$latch findITerm D] connect $source
        set source [odb::dbNet_create $block "scan_lockup_net_$port"]
        [$latch findITerm Q] connect $source
        lappend entries [list [$latch getName] [lindex $previous 1] 1]
        incr lockups
      }
      [$inst findITerm SI] connect $source
      lappend entries [list [$inst getName] $clock 0]
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_net_[$inst getId]"]
        [$inst findITerm QN] connect $source
      }
      set previous $cell
    }

    # scan_out buffer, replacing the tie
    set out_net [$block findNet "scan_out\[$port\]"]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out_net
    place_near $buffer [lindex $previous 2]

    lappend records [list $port $entries]
  }
  write_chains $chain_file [lsort -integer -index 0 $records]

  set lengths {}
  set flops 0
  foreach order $chains {
    lappend lengths [llength $order]
    incr flops [llength $order]
  }
  puts [format "scan stitch: %d flops on %d chains of %d to %d, %d lockup latches, longest hop %.1f um" \
    $flops $scan_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups [longest_hop $chains]]
}

# chain definitions
# Each chain is {port cells}, each cell {name clock lockup}. Every flop inverts, since the
# scan flops have only QN, and a lockup latch does not.
proc write_chains {path chains} {
  set file [open $path w]
  puts $file "\{\"scan_enable\": \"scan_en\", \"chains\": \["
  set last [lindex $chains end 0]
  foreach chain $chains {
    lassign $chain port cells
    set inverted 0
    set length 0
    set entries {}
    foreach cell $cells {
      lassign $cell name clock lockup
      set kind [expr {$lockup ? "\"lockup\": true, " : ""}]
      lappend entries [format "\{\"cell\": \"%s\", \"clock\": \"%s\", %s\"inverted\": %s\}" \
        [string map {\\ \\\\} $name] $clock $kind [expr {$inverted ? "true" : "false"}]]
      if {!$lockup} {
        set inverted [expr {!$inverted}]
        incr length
      }
    }
    puts $file [format "\{\"name\": \"chain%d\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"out_inverted\": %s, \"cells\": \[" \
      $port $port $port $length [expr {$inverted ? "true" : "false"}]]
    puts $file "  [join $entries ",\n  "]\n\]\}[expr {$port == $last ? "" : ","}]"
  }
  puts $file "\]\}"
  close $file
}

# reads back only what write_chains writes
proc read_chains {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set chains {}
  set port -1
  foreach line $lines {
    if {[regexp {^\{"name": "chain([0-9]+)", .*"cells": \[$} $line -> number]} {
      set port $number
      set cells {}
    } elseif {$port >= 0 && [regexp {^  \{"cell": "(.*)", "clock": "(\w+)", ("lockup": true, )?"inverted": (true|false)\},?$} $line -> name clock lockup]} {
      lappend cells [list [string map {\\\\ \\} $name] $clock [expr {$lockup ne ""}]]
    } elseif {$port >= 0 && [regexp {^\]\},?$} $line]} {
      lappend chains [list $port $cells]
      set port -1
    } elseif {$line ne "\{\"scan_enable\": \"scan_en\", \"chains\": \[" && $line ne "\]\}"} {
      error "scan chains: unread line in $path: $line"
    }
  }
  return $chains
}

# buffers that a moved scan input leaves driving nothing
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# the shortest run of flops next to a long hop whose reversal brings every hop it
# touches within the bound, as {first last} or empty
proc chain_reversal {cells places index limit reach} {
  set count [llength $cells]
  set clock [lindex $cells $index 1]
  set best ""
  set best_length [expr {$reach + 1}]
  foreach {low high} [list $index [expr {min($count - 2, $index + $reach - 1)}] [expr {max(1, $index - $reach)}] [expr {$index - 1}]] {
    for {set first $low} {$first <= $high} {incr first} {
      if {$low == $index} {
        set start $index
        set end $first
      } else {
        set start $first
        set end [expr {$index - 1}]
      }
      if {$end - $start + 1 >= $best_length || $end < $start} {
        continue
      }
      set clean 1
      for {set cell [expr {$start - 1}]} {$cell <= $end + 1} {incr cell} {
        if {[lindex $cells $cell 2] || [lindex $cells $cell 1] ne $clock} {
          set clean 0
          break
        }
      }
      if {!$clean} {
        continue
      }
      set before [lindex $places [expr {$start - 1}]]
      set after [lindex $places [expr {$end + 1}]]
      if {[hop $before [lindex $places $end]] <= $limit && [hop [lindex $places $start] $after] <= $limit} {
        set best [list $start $end]
        set best_length [expr {$end - $start + 1}]
      }
    }
  }
  return $best
}

# Legalization after the tree moves flops, and a hop that was near the bound at the stitch
# can grow past it. The run of flops on one side of such a hop is reversed, with every scan
# input in it reconnected to its new predecessor, so chain lengths and clock order stay.
proc scan_rechain {chains limit reach} {
  set block [ord::get_db_block]
  set moved 0
  set longest 0.0
  set result {}
  foreach chain $chains {
    lassign $chain port cells
    set changed 1
    while {$changed} {
      set changed 0
      set insts {}
      set places {}
      foreach cell $cells {
        set inst [$block findInst [lindex $cell 0]]
        if {$inst eq "NULL"} {
          error "scan chains: no cell [lindex $cell 0] in the layout"
        }
        lappend insts $inst
        lappend places [center_of $inst]
      }
      for {set index 1} {$index < [llength $cells] - 1} {incr index} {
        if {[hop [lindex $places $index] [lindex $places [expr {$index - 1}]]] <= $limit} {
          continue
        }
        set run [chain_reversal $cells $places $index $limit $reach]
        if {$run eq ""} {
          puts [format "scan chains: chain%d, no reversal mends the hop into %s" $port [[lindex $insts $index] getName]]
          continue
        }
        lassign $run start end

        # new predecessors
        set old_inputs {}
        for {set cell $start} {$cell <= $end + 1} {incr cell} {
          lappend old_inputs [[[lindex $insts $cell] findITerm SI] getNet]
        }
        set sources [list [lindex $old_inputs 0]]
        for {set cell $end} {$cell >= $start} {incr cell -1} {
          lappend sources [[[lindex $insts $cell] findITerm QN] getNet]
        }
        set order [concat [lreverse [lrange $insts $start $end]] [list [lindex $insts [expr {$end + 1}]]]]
        foreach inst $order source $sources {
          set iterm [$inst findITerm SI]
          $iterm disconnect
          $iterm connect $source
        }
        foreach net [lrange $old_inputs 1 end] {
          remove_unloaded $net
        }
        puts [format "scan chains: chain%d, %d flops from %s reversed" $port [expr {$end - $start + 1}] [[lindex $insts $start] getName]]

        set cells [concat [lrange $cells 0 [expr {$start - 1}]] [lreverse [lrange $cells $start $end]] [lrange $cells [expr {$end + 1}] end]]
        incr moved
        set changed 1
        break
      }
    }
    for {set index 1} {$index < [llength $places]} {incr index} {
      set longest [expr {max($longest, [hop [lindex $places $index] [lindex $places [expr {$index - 1}]]])}]
    }
    lappend result [list $port $cells]
  }
  return [list $result $moved $longest]
}
