# tclsh scripts/literal_sdc.tcl resolve MODE.sdc PINS QUERIES
# tclsh scripts/literal_sdc.tcl check VIEW.sdc

set sdc_commands {
  set_units create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_driving_cell
  set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_max_transition set_max_capacitance set_max_fanout set_disable_timing
}

# pattern queries keep their patterns, and the design's own objects are named one by one
set pattern_queries {get_ports get_clocks get_lib_cells}
set collections {all_clocks all_inputs all_outputs}
set design_queries {get_pins get_cells get_nets}
array set object_kind {get_pins pin get_cells cell get_nets net}

proc object_token {word} {
  regexp {^@(\w+):(.*)$} $word -> kind text
  if {![info exists kind]} { return {} }
  return [list $kind $text]
}

proc is_object_list {word} {
  if {[catch {llength $word}] || [llength $word] == 0} { return 0 }
  foreach element $word {
    if {[object_token $element] eq ""} { return 0 }
  }
  return 1
}

proc braced {text} {
  if {[regexp {[\s{}\\"]} $text]} { error "literal sdc: '$text' cannot stand in braces" }
  return $text
}

# an object list as one query, its names sorted
proc render_objects {word} {
  set kinds {}
  foreach element $word {
    lassign [object_token $element] kind text
    dict lappend kinds $kind $text
  }
  if {[dict size $kinds] != 1} { error "literal sdc: a list mixes [join [dict keys $kinds] {, }]" }
  lassign $kinds kind texts
  if {$kind in $::collections} { return "\[$kind\]" }
  set query [dict get {ports get_ports clocks get_clocks lib_cells get_lib_cells pin get_pins cell get_cells net get_nets} $kind]
  if {$kind in {pin cell net}} { set texts [lsort -dictionary -unique $texts] }
  set texts [lmap text $texts { braced $text }]
  if {[llength $texts] == 1} { return "\[$query {[lindex $texts 0]}\]" }
  return "\[$query {[join $texts]}\]"
}

proc render_word {word} {
  if {[is_object_list $word]} { return [render_objects $word] }
  if {$word eq "" || [regexp {[\s\[\]$;{}\\"]} $word]} { return "{[braced $word]}" }
  return $word
}

# the key under which the layout session logged a query, objects by name
proc query_key {command arguments} {
  set named {}
  foreach word $arguments {
    if {[is_object_list $word]} {
      lappend named [list objects {*}[lmap element $word { lindex [object_token $element] 1 }]]
    } else {
      lappend named $word
    }
  }
  return [list $command $named]
}

proc caller {} {
  set frame [info frame -2]
  if {[dict get $frame type] ne "source"} { return [list {} 0] }
  return [list [dict get $frame file] [dict get $frame line]]
}

proc emit {file line remark command} {
  puts [join [list RECORD $file $line $remark $command] \t]
}

proc record {command args} {
  lassign [caller] file line
  emit $file $line {} [join [concat $command [lmap word $args { render_word $word }]]]
  return {}
}

proc pattern_query {kind args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    error "literal sdc: $kind takes one list of patterns, not '$args'"
  }
  return [lmap pattern [lindex $args 0] { set pattern "@$kind:$pattern" }]
}

proc design_query {command args} {
  set key [query_key $command $args]
  if {![dict exists $::answers $key]} { error "literal sdc: the layout session logged no answer to '$command $args'" }
  set kind $::object_kind($command)
  return [lmap name [dict get $::answers $key] { set name "@$kind:$name" }]
}

proc resolve {sdc pins_file queries_file} {
  global pattern_queries collections design_queries sdc_commands

  set ::pins {}
  set channel [open $pins_file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} { error "literal sdc: $pins_file: expected a clock and a pin: $line" }
    if {[dict exists $::pins [lindex $line 0]]} { error "literal sdc: $pins_file: a second pin for [lindex $line 0]" }
    dict set ::pins {*}$line
  }
  close $channel

  set ::answers {}
  set channel [open $queries_file]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} { dict set ::answers [lindex $line 0] [lindex $line 1] }
  }
  close $channel

  foreach command $sdc_commands { interp alias {} $command {} record $command }
  foreach command {get_ports get_clocks get_lib_cells} kind {ports clocks lib_cells} {
    interp alias {} $command {} pattern_query $kind
  }
  foreach command $collections { proc $command {} [list return "@$command:"] }
  foreach command $design_queries { interp alias {} $command {} design_query $command }

  # Files beside the mode's own are read in place. Any other file is the sign-off helper,
  # whose at_mean_arrival is answered with the pin that it chose on the layout.
  set ::constraints_dir [file dirname [file normalize $sdc]]
  set ::used_pins {}
  rename source ::real_source
  proc ::source {path} {
    if {[file dirname [file normalize $path]] eq $::constraints_dir} {
      return [uplevel 1 [list ::real_source $path]]
    }
    proc ::at_mean_arrival {clock} {
      if {![dict exists $::pins $clock]} { error "literal sdc: no reference pin for $clock" }
      if {![llength $::used_pins]} {
        lassign [caller] file line
        emit $file $line {the clocks are propagated, as the constraints' helper sets them on a routed layout, so the port budgets count from the routed tree} {set_propagated_clock [all_clocks]}
      }
      lappend ::used_pins $clock
      return [list -clock $clock -reference_pin "@pin:[dict get $::pins $clock]"]
    }
  }

  # The only method that the constraints call on an object is port_name, the pin's own
  # name, which is the text after the last slash of its full name.
  rename unknown ::real_unknown
  proc ::unknown {name args} {
    if {[llength $name] == 1} { set name [lindex $name 0] }
    if {[regexp {^@pin:.*/([^/]+)$} $name -> port] && $args eq "port_name"} { return $port }
    error "literal sdc: no answer to '$name $args'"
  }

  unset -nocomplain ::env(FREE_TEST_INPUTS)
  ::real_source $sdc

  set unused [lmap clock [dict keys $::pins] { if {$clock in $::used_pins} continue; set clock }]
  if {[llength $unused]} { error "literal sdc: pins for clocks the constraints do not budget: $unused" }
}

# A view passes if it runs in an interpreter that holds only the SDC commands and queries,
# with patterns as the queries' only argument, so that every variable, expression, control
# structure, procedure, method call and sourced file fails.
proc check {view} {
  global pattern_queries collections design_queries sdc_commands
  set channel [open $view]
  set text [read $channel]
  close $channel

  set plain [interp create]
  foreach command [$plain eval {info commands}] { $plain hide $command }
  set ::commands {}
  foreach command $sdc_commands { $plain alias $command check_command $command }
  foreach command [concat $pattern_queries $design_queries] { $plain alias $command check_query $command }
  foreach command $collections { $plain alias $command check_collection $command }
  set command {}
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} { set first $number }
    append command $line \n
    if {![info complete $command]} continue
    if {[catch {$plain eval $command} message]} {
      puts "views-sdc: $view line $first: $message"
      return 1
    }
    set command {}
  }
  if {[string trim $command] ne ""} {
    puts "views-sdc: $view line $first: an unfinished command"
    return 1
  }
  if {[lindex $::commands 0] ne "set_units"} {
    puts "views-sdc: $view: the first command is [lindex $::commands 0], not set_units"
    return 1
  }
  puts "views-sdc: $view: [llength $::commands] commands of plain SDC"
  return 0
}

proc check_command {command args} {
  lappend ::commands $command
  return {}
}

proc check_query {command args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    error "$command takes one list of names or patterns, not '$args'"
  }
  if {$command in $::design_queries && [regexp {[*?]} [lindex $args 0]]} {
    error "$command with a wildcard, where the view names each object: [lindex $args 0]"
  }
  return "@$command"
}

proc check_collection {command args} {
  if {[llength $args]} { error "$command takes no argument, not '$args'" }
  return "@$command"
}

lassign $argv action
if {$action eq "resolve" && [llength $argv] == 4} {
  if {[catch {resolve {*}[lrange $argv 1 end]} message]} {
    puts stderr $message
    exit 1
  }
} elseif {$action eq "check" && [llength $argv] == 2} {
  exit [check [lindex $argv 1]]
} else {
  puts stderr "usage: literal_sdc.tcl resolve MODE.sdc PINS QUERIES | check VIEW.sdc"
  exit 2
}
