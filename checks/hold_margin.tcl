# ============================================================================
# hold_margin.tcl
# Chip-level hold margins of the block Liberty, one corner
# ============================================================================

# Liberty figures are in ps with five decimals
set rounding 0.001

array set groups {
  west  {{elem_in[*]} sync_in}
  east  {{beam_out[*]} beam_valid}
  north {psel penable pwrite {paddr[*]} {pwdata[*]} {prdata[*]} pready pslverr}
  south {{scan_in[*]} {scan_out[*]}}
}
set group_order {west east north south}
set launch_clock hold_margin_launch
set shortages {}

source [file join [file dirname [info script]] check_common.tcl]

proc short {label message} {
  dict set ::shortages $label $message
}

# ============================================================================
# Stated margins
# ============================================================================

# The margins come from the table of the integration notes' section titled
# Chip-level hold, one row a corner: the beam outputs, the APB outputs and
# the inputs. HOLD_MARGIN_BEAM, HOLD_MARGIN_APB and HOLD_MARGIN_INPUT
# replace them, to show that a smaller margin fails.
proc stated_margins {notes corner} {
  set input [open $notes]
  set lines [split [read $input] "\n"]
  close $input
  set inside 0
  set found {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    set next [lindex $lines [expr {$index + 1}]]
    if {[regexp {^=+$} $next] && [string length $line] > 0} {
      set inside [regexp {^[0-9]+ Chip-level hold$} $line]
      continue
    }
    set number {\s+([0-9]+(?:\.[0-9]+)?)}
    if {$inside && [regexp "^$corner$number$number${number}(?:\\s|\$)" $line -> beam apb inputs]} {
      lappend found [dict create east $beam north $apb input $inputs]
    }
  }
  if {[llength $found] != 1} {
    fail "$notes: [llength $found] rows for $corner in section Chip-level hold, not one"
  }
  return [lindex $found 0]
}

set corner [env_value HOLD_MARGIN_CORNER]
set notes  [env_file HOLD_MARGIN_NOTES]
set margins [stated_margins $notes $corner]
set replaced {}
foreach {name key} {HOLD_MARGIN_BEAM east HOLD_MARGIN_APB north HOLD_MARGIN_INPUT input} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![string is double -strict $::env($name)]} {
      fail "$name is no number: $::env($name)"
    }
    dict set margins $key $::env($name)
    lappend replaced $name
  }
}

# ============================================================================
# Block Liberty
# ============================================================================

# Reads the pins of the block's own Liberty as {pin {direction capacitance
# arcs}}, each arc {related type tables}, each table {index values}
proc read_block_liberty {path} {
  set input [open $path]
  set lines [split [read $input] "\n"]
  close $input
  set pins {}
  set pin ""
  set in_arc 0
  set table ""
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$table ne ""} {
      if {[regexp {^index_1\("([^"]*)"\);$} $line -> values]} {
        dict set tables $table index [lmap value [split $values ,] {string trim $value}]
      } elseif {[regexp {^values\("([^"]*)"\);$} $line -> values]} {
        dict set tables $table values [lmap value [split $values ,] {string trim $value}]
      } elseif {$line eq "\}"} {
        set table ""
      } else {
        fail "$path line $number: unexpected in table $table: $line"
      }
      continue
    }
    if {$in_arc} {
      if {[regexp {^related_pin\s*:\s*"([^"]+)";$} $line -> related]} {
        dict set arc related $related
      } elseif {[regexp {^timing_type\s*:\s*(\S+);$} $line -> type]} {
        dict set arc type $type
      } elseif {[regexp {^(\w+)\((\w+)\)\s*\{$} $line -> table template]} {
        continue
      } elseif {$line eq "\}"} {
        if {![dict exists $arc type]} {
          fail "$path line $number: arc of $pin without a type"
        }
        set in_arc 0
        if {[string match *_clock_tree_path [dict get $arc type]]} {
          continue
        }
        if {![dict exists $arc related]} {
          fail "$path line $number: arc of $pin without a related pin"
        }
        dict set arc tables $tables
        dict set pins $pin arcs [linsert [dict get $pins $pin arcs] end $arc]
      }
      continue
    }
    if {[regexp {^pin\("(.+)"\)\s*\{$} $line -> pin]} {
      dict set pins $pin arcs {}
      continue
    }
    if {$pin eq ""} {
      continue
    }
    if {[regexp {^direction\s*:\s*(\w+);$} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {[regexp {^capacitance\s*:\s*([-0-9.eE+]+);$} $line -> capacitance]} {
      dict set pins $pin capacitance $capacitance
    } elseif {$line eq "timing() \{"} {
      set in_arc 1
      set arc {}
      set tables {}
    } elseif {$line eq "\}"} {
      set pin ""
    }
  }
  if {![dict size $pins]} {
    fail "$path: no pin"
  }
  return $pins
}

set liberty [env_file HOLD_MARGIN_LIB]
set lib_pins [read_block_liberty $liberty]

# ============================================================================
# Design, corner and parasitics
# ============================================================================

# The mode SDC less what the views leave to the chip: port budgets, drivers
# and derates. Generated clocks are recorded to find the clock input and edge
# that each clock edge comes from, and the SDC's driver is kept for the
# clock inputs.
rename set_input_delay sdc_set_input_delay
rename set_driving_cell sdc_set_driving_cell
rename create_generated_clock sdc_create_generated_clock
proc set_input_delay {args} {}
proc set_output_delay {args} {}
proc set_timing_derate {args} {}
set drivers {}
proc set_driving_cell {args} {
  lappend ::drivers $args
}
proc create_generated_clock {args} {
  set name ""
  set master ""
  set source ""
  set divide 1
  set invert 0
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    switch -- [lindex $args $index] {
      -name         { set name [lindex $args [incr index]] }
      -master_clock { set master [lindex $args [incr index]] }
      -source       { set source [lindex $args [incr index]] }
      -divide_by    { set divide [lindex $args [incr index]] }
      -invert       { set invert 1 }
      -add - -combinational {}
      default {
        fail "create_generated_clock [lindex $args $index]: only divided clocks are traced"
      }
    }
  }
  if {![catch {get_full_name [lindex $source 0]} full]} {
    set source $full
  }
  set ::generated($name) [list $master $source $divide $invert]
  sdc_create_generated_clock {*}$args
}

load_timed_layout HOLD_MARGIN

# Reads the parasitics again after a change of port load, which leaves the
# driver's delay and the reduced parasitics stale in this OpenSTA
proc reload_parasitics {} {
  if {[info exists ::env(HOLD_MARGIN_SPEF)] && $::env(HOLD_MARGIN_SPEF) ne ""} {
    read_spef $::env(HOLD_MARGIN_SPEF)
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
}

# ============================================================================
# Clock inputs and edges
# ============================================================================

# Clock input of a clock and the rule for its edges there: an even ratio
# takes both edges from rising edges of the master, and an inverted ratio of
# 1 swaps the master's edges.
proc clock_root {name} {
  if {[info exists ::generated($name)]} {
    lassign $::generated($name) master source divide invert
    if {$master ne ""} {
      lassign [clock_root $master] port rule
    } elseif {[llength [get_ports -quiet $source]] == 1} {
      set port $source
      set rule same
    } else {
      fail "clock $name: no master clock, and its source $source is no port"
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
    fail "no clock $name"
  }
  set sources [$clock sources]
  if {[llength $sources] != 1 || ![sta::Pin_is_top_level_port [lindex $sources 0]]} {
    fail "clock $name is neither on one input port nor a divided clock"
  }
  return [list [get_full_name [lindex $sources 0]] same]
}

proc edge_name {mark} {
  return [expr {$mark in {"^" rise} ? "rise" : "fall"}]
}

proc root_edge {clock edge} {
  lassign [clock_root $clock] port rule
  switch -- $rule {
    rise     { return [list $port rise] }
    same     { return [list $port $edge] }
    opposite { return [list $port [expr {$edge eq "rise" ? "fall" : "rise"}]] }
  }
}

set clock_ports {}
set forwarded {}
foreach clock [all_clocks] {
  foreach pin [[sta::find_clock [get_name $clock]] sources] {
    if {[sta::Pin_is_top_level_port $pin]} {
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        lappend clock_ports [get_full_name $pin]
      } elseif {$direction eq "output"} {
        lappend forwarded [get_full_name $pin]
      }
    }
  }
}
set clock_ports [lsort -unique $clock_ports]

# ============================================================================
# Liberty arcs
# ============================================================================

# {port {{related edge transition} table}} of the clock-to-output arcs, and
# {port {{related edge transition} value}} of the hold arcs
set lib_outputs {}
set lib_holds {}
dict for {pin record} $lib_pins {
  foreach arc [dict get $record arcs] {
    set related [dict get $arc related]
    set type [dict get $arc type]
    set tables [dict get $arc tables]
    if {[regexp {^(rising|falling)_edge$} $type -> sense]} {
      set edge [expr {$sense eq "rising" ? "rise" : "fall"}]
      foreach transition {rise fall} {
        if {![dict exists $tables cell_$transition]} {
          continue
        }
        set table [dict get $tables cell_$transition]
        if {![dict exists $table index] || ![dict exists $table values]
            || [llength [dict get $table index]] != [llength [dict get $table values]]} {
          fail "$liberty: table cell_$transition of $pin from $related is not one row"
        }
        dict set lib_outputs $pin [list $related $edge $transition] $table
      }
    } elseif {[regexp {^hold_(rising|falling)$} $type -> sense]} {
      set edge [expr {$sense eq "rising" ? "rise" : "fall"}]
      foreach transition {rise fall} {
        if {[dict exists $tables ${transition}_constraint values]} {
          set values [dict get $tables ${transition}_constraint values]
          if {[llength $values] != 1} {
            fail "$liberty: hold arc of $pin from $related is not scalar"
          }
          dict set lib_holds $pin [list $related $edge $transition] [lindex $values 0]
        }
      }
    }
  }
}
if {![dict size $lib_outputs] || ![dict size $lib_holds]} {
  fail "$liberty: no clock-to-output arc or no hold arc"
}

# The output tables are indexed by the load on the block's pin plus the
# pin's capacitance. Every table must hold the same loads.
set loads {}
dict for {pin arcs} $lib_outputs {
  if {![dict exists $lib_pins $pin capacitance]} {
    fail "$liberty: no capacitance for pin $pin"
  }
  set capacitance [dict get $lib_pins $pin capacitance]
  dict for {key table} $arcs {
    set pin_loads [lmap value [dict get $table index] {format %.4f [expr {$value - $capacitance}]}]
    if {$loads eq ""} {
      set loads $pin_loads
    } elseif {$pin_loads ne $loads} {
      fail "$liberty: loads of $pin ($pin_loads) differ from the others ($loads)"
    }
  }
}

# ============================================================================
# Outputs
# ============================================================================

# Early and late arrival at an output from each clock input edge, as
# {{related edge transition} {early late}}. Data outputs take data paths,
# a forwarded clock its clock paths.
proc output_arrivals {port clock_path} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} $tag -> clock mark]} {
          continue
        }
        set clock_object [sta::find_clock $clock]
        if {$clock eq $::launch_clock || $clock_object eq "NULL"
            || [string match "* (clock *" $tag] != $clock_path} {
          continue
        }
        set edge [edge_name $mark]
        set value [expr {([$path arrival] - [$clock_object time $edge]) * 1e12}]
        set key [list {*}[root_edge $clock $edge] $transition]
        if {![dict exists $found $key]} {
          dict set found $key [list {} {}]
        }
        lassign [dict get $found $key] early late
        if {$side eq "min" && ($early eq "" || $value < $early)} {
          set early $value
        }
        if {$side eq "max" && ($late eq "" || $value > $late)} {
          set late $value
        }
        dict set found $key [list $early $late]
      }
      $paths finish
    }
  }
  return $found
}

set outputs {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "output"} {
    lappend outputs $port
  }
}

# {port {key {figure value}}}: for a data output the largest Liberty delay
# less early arrival (needed), for a forwarded clock the largest late
# arrival less Liberty delay (short), and the largest late difference
set output_figures {}
set unmatched {}
for {set point 0} {$point < [llength $loads]} {incr point} {
  set_load [lindex $loads $point] $outputs
  reload_parasitics
  foreach port $outputs {
    set name [get_full_name $port]
    set clock_path [expr {$name in $forwarded}]
    set measured [output_arrivals $port $clock_path]
    set arcs [expr {[dict exists $lib_outputs $name] ? [dict get $lib_outputs $name] : {}}]
    dict for {key times} $measured {
      lassign $times early late
      if {![dict exists $arcs $key]} {
        dict set unmatched "$name output from $key" 1
        continue
      }
      set delay [lindex [dict get $arcs $key values] $point]
      if {$early eq "" || $late eq ""} {
        fail "$name: no early or no late arrival from $key"
      }
      set figures [list needed [expr {$delay - $early}] short [expr {$late - $delay}] \
                       late [expr {abs($late - $delay)}]]
      foreach {figure value} $figures {
        if {![dict exists $output_figures $name $figure]
            || $value > [dict get $output_figures $name $figure]} {
          dict set output_figures $name $figure $value
        }
      }
    }
    dict for {key table} $arcs {
      if {![dict exists $measured $key]} {
        dict set unmatched "$name Liberty arc from $key" 1
      }
    }
  }
}
foreach name [dict keys $lib_outputs] {
  if {![llength [get_ports -quiet $name]]} {
    dict set unmatched "$name Liberty pin not in the design" 1
  }
}

# ============================================================================
# Inputs
# ============================================================================

# Hold requirement at an input from each clock input edge, the largest over
# every check its data reaches, as {{related edge transition} value}:
# capture latency less data delay plus hold time. Latencies count from the
# clock input's pin, where the chip's clock arrival ends.
proc input_holds {port driver_delay} {
  set found {}
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from $port -path_delay min \
                -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_unconstrained] || [$end is_path_delay] || [$end is_output_delay]} {
        continue
      }
      set clock_edge [$end target_clk_edge]
      set key [root_edge [get_name [$clock_edge clock]] [edge_name [$clock_edge transition]]]
      set points [get_property $end points]
      set delay [expr {[get_property [lindex $points end] arrival]
                       - [get_property [lindex $points 0] arrival]}]
      set latency [expr {[$end target_clk_delay] * 1e12 - [dict get $driver_delay $key]}]
      set value [expr {$latency - $delay + [$end margin] * 1e12}]
      lappend key $transition
      if {![dict exists $found $key] || $value > [dict get $found $key]} {
        dict set found $key $value
      }
    }
  }
  return $found
}

# Earliest late clock arrival at the loads of each clock input, as
# {{port edge} value}
proc clock_load_arrivals {} {
  set found {}
  foreach name $::clock_ports {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      fail "no net $name on the clock input $name"
    }
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      fail "clock input $name drives no pin"
    }
    foreach edge {rise fall} {
      foreach pin $loads {
        dict set found [list $name $edge] [get_full_name $pin] [get_property $pin arrival_max_$edge]
      }
    }
  }
  return $found
}

set periods {}
foreach clock [all_clocks] {
  lappend periods [get_property $clock period]
}
create_clock -name $launch_clock -period [tcl::mathfunc::min {*}$periods]
set inputs {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
sdc_set_input_delay -clock $launch_clock 0 $inputs
sta::worst_slack_cmd max

# With an ideal edge at the clock inputs, as the views are written, and then
# with the SDC's driver on them. A slower edge at the pin delays every
# capture inside, which the scalar hold arcs cannot follow.
set input_figures {}
set ideal_arrivals [clock_load_arrivals]
foreach condition {ideal driven} {
  set driver_delay {}
  dict for {key arrivals} $ideal_arrivals {
    dict set driver_delay $key 0.0
  }
  if {$condition eq "driven"} {
    set applied 0
    foreach driver $drivers {
      set ports {}
      foreach port [lindex $driver end] {
        if {[get_full_name $port] in $clock_ports} {
          lappend ports $port
        }
      }
      if {[llength $ports]} {
        sdc_set_driving_cell {*}[lrange $driver 0 end-1] $ports
        incr applied
      }
    }
    if {!$applied} {
      fail "[env_value HOLD_MARGIN_SDC] sets no driving cell on the clock inputs"
    }
    sta::worst_slack_cmd max

    # OpenSTA adds the driver's delay to the wires from the clock input. The
    # chip's own clock arrival at the pin stands for it, so it is taken off
    # again: the least change of arrival at the input's loads.
    dict for {key arrivals} [clock_load_arrivals] {
      set changes {}
      dict for {pin value} $arrivals {
        lappend changes [expr {$value - [dict get $ideal_arrivals $key $pin]}]
      }
      dict set driver_delay $key [tcl::mathfunc::min {*}$changes]
    }
  }
  foreach port $inputs {
    set name [get_full_name $port]
    set measured [input_holds $port $driver_delay]
    set arcs [expr {[dict exists $lib_holds $name] ? [dict get $lib_holds $name] : {}}]
    dict for {key value} $measured {
      if {![dict exists $arcs $key]} {
        dict set unmatched "$name hold from $key" 1
        continue
      }
      set difference [expr {$value - [dict get $arcs $key]}]
      if {![dict exists $input_figures $name $condition]
          || $difference > [dict get $input_figures $name $condition]} {
        dict set input_figures $name $condition $difference
      }
    }
    if {$condition eq "ideal"} {
      dict for {key value} $arcs {
        if {![dict exists $measured $key]} {
          dict set unmatched "$name Liberty hold arc from $key" 1
        }
      }
    }
  }
}
foreach name [dict keys $lib_holds] {
  if {![llength [get_ports -quiet $name]]} {
    dict set unmatched "$name Liberty pin not in the design" 1
  }
}

# ============================================================================
# Report
# ============================================================================

set group_of {}
foreach group $group_order {
  foreach port [get_ports -quiet $groups($group)] {
    dict set group_of [get_full_name $port] $group
  }
}

proc group_of {name} {
  if {[dict exists $::group_of $name]} {
    return [dict get $::group_of $name]
  }
  return other
}

# Largest figure over a group's ports, and where
proc largest {figures group figure} {
  set best {}
  set where -
  set count 0
  dict for {name found} $figures {
    if {[group_of $name] ne $group || ![dict exists $found $figure]} {
      continue
    }
    incr count
    set value [dict get $found $figure]
    if {$best eq "" || $value > $best} {
      set best $value
      set where $name
    }
  }
  return [list $count $best $where]
}

puts "Chip-level hold at corner $corner"
puts "Database   $database"
puts "Parasitics $parasitics"
puts "Liberty    $liberty"
puts [format "Margins    beam outputs %.1f ps, APB outputs %.1f ps, inputs %.1f ps, from %s" \
          [dict get $margins east] [dict get $margins north] [dict get $margins input] $notes]
if {[llength $replaced]} {
  puts "           replaced by [join $replaced {, }]"
}
puts "Loads      [join $loads {, }] fF on every output"
puts ""
puts "Figures in ps, largest over the group's ports, arcs and loads"
puts [format "%-10s %-40s %5s %9s %8s  %-16s %s" Group Figure Ports Value Bound "Largest at" Result]

set data_groups {}
set forwarded_figures {}
dict for {name found} $output_figures {
  if {$name in $forwarded} {
    dict set forwarded_figures $name $found
  } else {
    dict set data_groups [group_of $name] 1
  }
}
foreach group [concat $group_order other] {
  if {![dict exists $data_groups $group]} {
    continue
  }
  if {![dict exists $margins $group]} {
    fail "no margin stated for the $group outputs"
  }
  set margin [dict get $margins $group]
  lassign [largest $output_figures $group needed] count value where
  set result [expr {$value <= $margin + $rounding ? "PASS" : "SHORT"}]
  if {$result eq "SHORT"} {
    short "$group outputs" "$group outputs need [format %.1f $value] ps at $where, over the margin of\
           [format %.1f $margin] ps"
  }
  puts [format "%-10s %-40s %5d %9.1f %8.1f  %-16s %s" $group "Liberty less early clock to output" \
            $count $value $margin $where $result]
  lassign [largest $output_figures $group late] count value where
  puts [format "%-10s %-40s %5d %9.1f %8s  %-16s %s" $group "late clock to output off Liberty" \
            $count $value - $where listed]
}
dict for {name found} $forwarded_figures {
  set value [dict get $found short]
  set result [expr {$value <= $rounding ? "PASS" : "SHORT"}]
  if {$result eq "SHORT"} {
    short $name "$name: late latency [format %.1f $value] ps after its Liberty arc"
  }
  puts [format "%-10s %-40s %5d %9.1f %8.1f  %-16s %s" forwarded "late latency less Liberty" \
            1 $value 0.0 $name $result]
}

set input_groups {}
dict for {name found} $input_figures {
  dict set input_groups [group_of $name] 1
}
foreach group [concat $group_order other] {
  if {![dict exists $input_groups $group]} {
    continue
  }
  lassign [largest $input_figures $group ideal] count value where
  puts [format "%-10s %-40s %5d %9.1f %8s  %-16s %s" $group "hold at an ideal clock, less Liberty" \
            $count $value - $where listed]
  lassign [largest $input_figures $group driven] count value where
  set margin [dict get $margins input]
  set result [expr {$value <= $margin + $rounding ? "PASS" : "SHORT"}]
  if {$result eq "SHORT"} {
    short "$group inputs" "$group inputs need [format %.1f $value] ps more hold at $where, over the margin of\
           [format %.1f $margin] ps"
  }
  puts [format "%-10s %-40s %5d %9.1f %8.1f  %-16s %s" $group "hold with the SDC's driver, less Liberty" \
            $count $value $margin $where $result]
}

puts ""
puts "Delay of the SDC's driver taken off at the clock inputs (ps)"
dict for {key value} $driver_delay {
  puts [format "  %-8s %-4s %6.1f" {*}$key $value]
}

if {![dict size $output_figures] || ![dict size $input_figures]} {
  fail "no output or no input timed at $corner"
}

puts ""
if {[dict size $unmatched]} {
  foreach message [lsort -dictionary [dict keys $unmatched]] {
    puts "UNMATCHED: $message"
  }
  fail "[dict size $unmatched] arcs of $liberty and timing paths of the block do not pair up at $corner"
}
if {[dict size $shortages]} {
  foreach message [dict values $shortages] {
    puts "SHORT: $message"
  }
  fail "the stated margins fall short for the [join [dict keys $shortages] {, }] at $corner"
}
puts "PASS: the stated margins cover every output and input of $liberty at $corner"
exit 0
