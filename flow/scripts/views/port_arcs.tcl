# ============================================================================
# port_arcs.tcl
# Port arcs that write_timing_model leaves out
# ============================================================================

# write_timing_model relates every arc to the pins of the clock that launches
# or captures it. The divided clocks sit on internal pins and the forwarded
# clk_d4_out on an output, so the ports they serve get no arcs (beam_out,
# beam_valid, scan ports on divided-clock registers) and clk_d4_out gets arcs
# related to itself. Its output tables are also off by the SDC's port load.
# These procs time the ports in the loaded design and rewrite their arcs
# against the clock input that each clock comes from. Times are in ps, the
# unit of the kit's Liberty.

set ::launch_clock views_port_launch

# ============================================================================
# Mode constraints
# ============================================================================

# Port budgets and derates are set aside, as write_timing_model does itself,
# so that every arc is a nominal delay or check at the pin. Generated clocks
# are recorded to trace each one back to its clock input.
proc prepare_mode_sdc {} {
  rename ::create_generated_clock ::sdc_create_generated_clock
  rename ::set_input_delay ::sdc_set_input_delay
  proc ::set_input_delay {args} {}
  proc ::set_output_delay {args} {}
  proc ::set_timing_derate {args} {}

  proc ::create_generated_clock {args} {
    set name ""
    set master ""
    set source ""
    set divide 1
    set invert 0
    for {set index 0} {$index < [llength $args] - 1} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -name         { set name [lindex $args [incr index]] }
        -master_clock { set master [lindex $args [incr index]] }
        -source       { set source [lindex $args [incr index]] }
        -divide_by    { set divide [lindex $args [incr index]] }
        -invert       { set invert 1 }
        -add - -combinational {}
        default {
          error "create_generated_clock $word: the timing model takes divided clocks only"
        }
      }
    }
    if {$name eq ""} {
      error "create_generated_clock without -name"
    }
    if {$divide != 1 && $divide % 2} {
      error "clock $name: an odd ratio takes edges from both master edges"
    }
    if {![catch {get_full_name [lindex $source 0]} full]} {
      set source $full
    }
    set ::generated_clock($name) [list $master $source $divide $invert]
    ::sdc_create_generated_clock {*}$args
  }
}

# Clock input and edge rule of a clock: an input port's clock is its own
# root, with its edges the same. An even ratio takes both edges of the
# divided clock from rising edges of its master, inverted or not, and a
# ratio of 1 keeps the master's rule, or its opposite when inverted.
proc clock_root {name} {
  if {[info exists ::generated_clock($name)]} {
    lassign $::generated_clock($name) master source divide invert
    if {$master ne ""} {
      lassign [clock_root $master] port rule
    } elseif {[llength [get_ports -quiet $source]] == 1} {
      set port $source
      set rule same
    } else {
      error "clock $name: no -master_clock, and its source $source is no port"
    }
    if {$divide % 2 == 0} {
      set rule rise
    } elseif {$invert && $rule ne "rise"} {
      set rule [expr {$rule eq "same" ? "opposite" : "same"}]
    }
    return [list $port $rule]
  }
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    error "no clock $name"
  }
  set sources [$clock sources]
  if {[llength $sources] != 1 || ![sta::Pin_is_top_level_port [lindex $sources 0]]} {
    error "clock $name is neither on one input port nor a recorded generated clock"
  }
  return [list [get_full_name [lindex $sources 0]] same]
}

proc edge_name {mark} {
  return [expr {$mark in {"^" rise} ? "rise" : "fall"}]
}

# Edge of the clock input that a clock edge comes from
proc root_edge {rule edge} {
  switch -- $rule {
    rise     { return rise }
    same     { return $edge }
    opposite { return [expr {$edge eq "rise" ? "fall" : "rise"}] }
  }
}

# ============================================================================
# Outputs
# ============================================================================

# Late arrival at an output port counted from the launching clock edge, with
# the port's slew, as {{related_pin edge} {rise|fall {delay slew}}}
proc output_arrivals {port} {
  set pin [sta::get_port_pin $port]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set slew [get_property $pin slew_max_$transition]
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} [$path tag] -> clock mark]} {
        continue
      }
      if {$clock eq $::launch_clock || [sta::find_clock $clock] eq "NULL"} {
        continue
      }
      set edge [edge_name $mark]
      lassign [clock_root $clock] root rule
      set key [list $root [root_edge $rule $edge]]
      set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      if {![dict exists $found $key $transition]
          || $delay > [lindex [dict get $found $key $transition] 0]} {
        dict set found $key $transition [list $delay $slew]
      }
    }
    $paths finish
  }
  return $found
}

# ============================================================================
# Inputs
# ============================================================================

# Setup and hold requirement at an input port for each check its data
# reaches, as {{related_pin setup|hold edge} {rise|fall value}}, and whether
# a generated clock captures any of it. The value is the one that
# write_timing_model gives a check arc, the largest over all endpoints: data
# delay less capture latency plus setup time, or capture latency less data
# delay plus hold time.
proc input_margins {port} {
  set found {}
  set generated 0
  foreach side {max min} role {setup hold} {
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                  -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained] || [$end is_path_delay] || [$end is_output_delay]} {
          continue
        }
        set clock_edge [$end target_clk_edge]
        set clock [get_name [$clock_edge clock]]
        if {[info exists ::generated_clock($clock)]} {
          set generated 1
        }
        set points [get_property $end points]
        set delay [expr {[get_property [lindex $points end] arrival]
                         - [get_property [lindex $points 0] arrival]}]
        set latency [expr {[$end target_clk_delay] * 1e12}]
        set check [expr {[$end margin] * 1e12}]
        set value [expr {$role eq "setup" ? $delay - $latency + $check
                                           : $latency - $delay + $check}]
        lassign [clock_root $clock] root rule
        set edge [root_edge $rule [edge_name [$clock_edge transition]]]
        set key [list $root $role $edge]
        if {![dict exists $found $key $transition]
            || $value > [dict get $found $key $transition]} {
          dict set found $key $transition $value
        }
      }
    }
  }
  return [list $found $generated]
}

# ============================================================================
# Liberty text
# ============================================================================

proc number_list {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

proc delay_group {related edge loads table} {
  set text "      timing() \{\n"
  append text "        related_pin : \"$related\";\n"
  append text "        timing_type : [expr {$edge eq "rise" ? "rising" : "falling"}]_edge;\n"
  foreach transition {rise fall} {
    if {![dict exists $table $transition]} {
      continue
    }
    set points [dict get $table $transition]
    foreach {group index} [list cell_$transition 0 ${transition}_transition 1] {
      append text "        $group\(port_load) \{\n"
      append text "          index_1(\"[number_list $loads]\");\n"
      append text "          values(\"[number_list [lmap point $points {lindex $point $index}]]\");\n"
      append text "        \}\n"
    }
  }
  append text "      \}\n"
  return $text
}

proc check_group {related role edge table} {
  set text "      timing() \{\n"
  append text "        related_pin : \"$related\";\n"
  append text "        timing_type : ${role}_[expr {$edge eq "rise" ? "rising" : "falling"}];\n"
  foreach transition {rise fall} {
    if {[dict exists $table $transition]} {
      append text "        ${transition}_constraint(scalar) \{\n"
      append text "          values(\"[format %.5f [dict get $table $transition]]\");\n"
      append text "        \}\n"
    }
  }
  append text "      \}\n"
  return $text
}

# Copy of the model with the timing groups of the listed pins replaced, the
# supply pins made pg_pins, the load template and voltage map added, and the
# header put in front. write_timing_model gives the supplies as signal
# inputs.
proc rewrite_liberty {source target header loads groups supplies} {
  set input [open $source]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input

  set output [open $target w]
  puts $output $header
  set template_done 0
  set depth 0
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
      puts $output $line
      dict for {name type} $supplies {
        puts $output "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);"
      }
      continue
    }
    if {!$template_done && [regexp {^\s*(type|cell)\s*\(} $line]} {
      puts $output "  lu_table_template(port_load) \{"
      puts $output "    variable_1 : total_output_net_capacitance;"
      puts $output "    index_1(\"[number_list $loads]\");"
      puts $output "  \}"
      set template_done 1
    }
    if {$pin eq "" && [regexp {^\s*pin\("(.+)"\)} $line -> name]
        && ([dict exists $groups $name] || [dict exists $supplies $name])} {
      set pin $name
      set depth 0
    }
    if {$pin eq ""} {
      puts $output $line
      continue
    }
    set before $depth
    set opens [regexp -all {[\{]} $line]
    set closes [regexp -all {[\}]} $line]
    incr depth [expr {$opens - $closes}]
    if {[dict exists $supplies $pin]} {
      if {$depth == 0} {
        set type [expr {[dict get $supplies $pin] eq "POWER" ? "primary_power" : "primary_ground"}]
        puts $output "    pg_pin(\"$pin\") \{"
        puts $output "      pg_type : $type;"
        puts $output "      voltage_name : \"$pin\";"
        puts $output "    \}"
        set pin ""
      }
    } elseif {$depth == 0} {
      puts -nonewline $output [dict get $groups $pin]
      puts $output $line
      set pin ""
    } elseif {$before <= 1 && $depth <= 1} {
      puts $output $line
    } elseif {[regexp {timing_sense} $line]} {
      error "$source: pin $pin has a combinational arc, which the rewrite would drop"
    }
  }
  close $output
  if {!$template_done} {
    error "$source: no cell group"
  }
}

# ============================================================================
# Rewrite
# ============================================================================

# Rewrites every output's arcs, and every arc of each input that a generated
# clock captures, as timed in the loaded design. Returns those ports.
proc rewrite_port_arcs {source target header spef} {
  set input [open $source]
  set text [read $input]
  close $input
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$source: the time unit is not 1ps"
  }
  if {![regexp {lu_table_template\([^)]*\)\s*[\{][^\}]*index_1\("([^"]*)"\)} $text -> axis]} {
    error "$source: no load template to take the load axis from"
  }
  set loads [lmap value [split $axis ,] {string trim $value}]
  set pin_cap {}
  set name ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> name]} {
      continue
    }
    if {$name ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set pin_cap $name $value
      set name ""
    }
  }
  set outputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "output"} {
      lappend outputs $port
    }
  }

  # Data inputs, launched at time zero by a clock of their own
  set clock_ports {}
  set periods {}
  foreach clock [all_clocks] {
    foreach pin [[sta::find_clock [get_name $clock]] sources] {
      if {[sta::Pin_is_top_level_port $pin]
          && [get_property $pin direction] eq "input"} {
        lappend clock_ports [get_full_name $pin]
        lappend periods [get_property $clock period]
      }
    }
  }
  create_clock -name $::launch_clock -period [tcl::mathfunc::min {*}$periods]
  set inputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"
        && [get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  ::sdc_set_input_delay -clock $::launch_clock 0 $inputs
  set groups {}
  foreach port $inputs {
    lassign [input_margins $port] found generated
    if {$generated} {
      set name [get_full_name $port]
      dict for {key table} $found {
        dict append groups $name [check_group {*}$key $table]
      }
    }
  }

  # Every output at each load of the model's axis on the port. The chip looks
  # the tables up at its load plus the pin's capacitance (the block's own
  # wire), so each pin's index is shifted by that capacitance. A changed port
  # load leaves the driver's delay and reduced parasitics stale in this
  # OpenSTA, so the parasitics are read again for each load.
  # write_timing_model's own output tables suffer the same way: they count
  # the driver's delay into the SDC's port load twice (28 ps at SS on
  # pready), so they are replaced.
  set tables {}
  foreach load $loads {
    set_load $load $outputs
    read_spef $spef
    sta::worst_slack_cmd max
    foreach port $outputs {
      set name [get_full_name $port]
      dict for {key transitions} [output_arrivals $port] {
        dict for {transition point} $transitions {
          dict lappend tables [list $name $key $transition] $point
        }
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    set by_key {}
    dict for {label points} $tables {
      lassign $label table_port key transition
      if {$table_port eq $name} {
        if {[llength $points] != [llength $loads]} {
          error "$name: not timed at every load"
        }
        dict set by_key $key $transition $points
      }
    }
    if {![dict exists $pin_cap $name]} {
      error "$source: no capacitance for pin $name"
    }
    set index [lmap load $loads {expr {$load + [dict get $pin_cap $name]}}]
    dict for {key table} $by_key {
      dict append groups $name [delay_group {*}$key $index $table]
    }
  }

  set supplies {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]]} {
      dict set supplies [$net getName] [$net getSigType]
    }
  }
  rewrite_liberty $source $target $header $loads $groups $supplies
  return [dict keys $groups]
}
