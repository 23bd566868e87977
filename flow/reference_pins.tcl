set platform $::env(FLOW_HOME)/platforms/asap7
sta::set_thread_count $::env(VIEW_THREADS)

# both corners, as sign-off loads them
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_verilog $::env(VIEW_NETLIST)
link_design rrb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEW_SPEF_[string toupper $corner])
}

# Each design query of the constraints is logged with its answer by name, so that the
# views can name the objects literally. Object arguments are logged by name too.
proc object_names {word} {
  if {[catch {llength $word}] || ![llength $word]} { return $word }
  foreach element $word {
    if {![regexp {^_[0-9a-f]+_p_(Pin|Instance|Net|Port)$} $element]} { return $word }
  }
  return [list objects {*}[lmap element $word { get_full_name $element }]]
}

set queries {}
foreach command {get_pins get_cells get_nets} {
  rename $command ::logged_$command
  proc $command {args} [string map [list @ $command] {
    set found [::logged_@ {*}$args]
    lappend ::queries [list [list @ [lmap word $args { object_names $word }]] [lmap object $found { get_full_name $object }]]
    return $found
  }]
}

# the port budgets count from the routed tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# the pin that each at_mean_arrival of the constraints returned
set file [open $::env(VIEW_PINS) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $file "$clock $pin"
}
close $file

set file [open $::env(VIEW_QUERIES) w]
foreach query $queries {
  puts $file $query
}
close $file

# the constraints as OpenSTA holds them, which the views check compares with each view
write_sdc -no_timestamp -digits 4 $::env(VIEW_CANONICAL)
