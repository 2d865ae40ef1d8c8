# ============================================================================
# hold_buffers.tcl
# Hold buffers by sink class, clock domain and cause
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set hold_target 5.0
set database [env_file HOLD_BUFFERS_DB]
set sdc      [env_file HOLD_BUFFERS_SDC]
set corners  [env_value HOLD_BUFFERS_CORNERS]

# Layout and corners
# With two corners the session reads the Liberty as the flow's repair did,
# each corner under its own name.
if {[catch {read_db $database} message]} {
  fail "could not read $database: $message"
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach library [env_value HOLD_BUFFERS_LIBS_$corner] {
    if {![file isfile $library]} {
      fail "Liberty file $library is missing"
    }
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $library
    } else {
      read_liberty $library
    }
  }
}
if {[info exists ::env(HOLD_BUFFERS_SPEF)] && $::env(HOLD_BUFFERS_SPEF) ne ""} {
  if {[llength $corners] > 1} {
    fail "HOLD_BUFFERS_SPEF is read with one corner only"
  }
  set spef [env_file HOLD_BUFFERS_SPEF]
  if {[catch {read_spef $spef} message]} {
    fail "could not read $spef: $message"
  }
  set parasitics "SPEF $spef"
} else {
  source [env_file HOLD_BUFFERS_RC]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Shift mode holds SE of every clock gate at 1, and OpenSTA then passes no
# edge through the gate. With the gates closed, reading the shift SDC on
# the clock tree database ended in a crash in a latch check. As in
# shift_pairs.tcl, SE of every gate but the divider's is set to 0 first,
# which leaves the gated registers timed.
set stream [open $sdc]
set shift [regexp {set_case_analysis\s+1\s+\[get_ports\s+scan_en\]} [read $stream]]
close $stream
if {$shift} {
  set gate_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clkgen.* [$inst getName]]} {
      lappend gate_pins [sta::find_pin "[$inst getName]/SE"]
    }
  }
  if {[llength $gate_pins]} {
    set_case_analysis 0 $gate_pins
  }
  puts "Clock gates opened for shift timing: [llength $gate_pins]"
}

set ::clock_tree_built 1
if {[catch {uplevel #0 [list read_sdc $sdc]} message]} {
  fail "could not read $sdc: $message"
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hold cells
proc hold_cell {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

set hold_cells {}
set stray {}
foreach inst [$block getInsts] {
  if {[hold_cell $inst]} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      lappend stray "[$inst getName] ($master)"
    }
    lappend hold_cells $inst
  }
}
if {[llength $stray]} {
  fail "[llength $stray] cells named hold* are not buffers: [lrange $stray 0 9]"
}
if {![llength $hold_cells]} {
  fail "no cell named hold<N> in $database"
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc signal_pin {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "output" && [$iterm isOutputSignal])
        || ($direction eq "input" && [$iterm isInputSignal])} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    fail "[$inst getName] has [llength $found] signal ${direction}s"
  }
  return [lindex $found 0]
}

# Buffers and inverters other than hold cells, which chains pass through
proc pass_cell {inst} {
  return [expr {![hold_cell $inst] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

# Chains
# Sinks are the first loads past hold cells, buffers and inverters, named
# as the timer names them. The trace stops at clock nets.
proc net_sinks {net} {
  set key [$net getName]
  if {[dict exists $::sinks_of $key]} {
    return [dict get $::sinks_of $key]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set next [[signal_pin $load output] getNet]
    if {([hold_cell $load] || [pass_cell $load]) && $next ne "NULL" && [$next getSigType] ne "CLOCK"} {
      lappend found {*}[net_sinks $next]
    } else {
      lappend found "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  dict set ::sinks_of $key [lsort -unique $found]
  return [dict get $::sinks_of $key]
}

proc chain_root {inst} {
  set net [[signal_pin $inst input] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has an unconnected input"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    fail "net [$net getName] before [$inst getName] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[hold_cell $driver_inst] || [pass_cell $driver_inst]} {
    return [chain_root $driver_inst]
  }
  set master [[$driver_inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    set kind register
  } elseif {[string match fakeram* $master]} {
    set kind sram
  } else {
    set kind logic
  }
  return [list $kind "[$driver_inst getName]/[[$driver getMTerm] getName]"]
}

proc timer_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "the timer has no pin $name"
  }
  return $pin
}

proc pin_class {pin} {
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set master [get_name [get_lib_cells -of_objects [$pin instance]]]
  set port [$pin port_name]
  if {[string match fakeram* $master]} {
    return "SRAM input"
  } elseif {[string match SDF* $master] && $port eq "SI"} {
    return "scan input"
  } elseif {[regexp {^(DLL|DHL)} $master]} {
    return "lockup latch"
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master] && $port eq "D"} {
    return "flop D"
  } elseif {[string match ICG* $master]} {
    return "clock gate"
  }
  return logic
}

# A sink in logic stands for the endpoint of the worst hold path through it
set sinks_of {}
set endpoint_class {}
set endpoint_logic {}
set endpoint_root {}
set buffer_ends {}
set untraced {}
foreach inst $hold_cells {
  set name [$inst getName]
  set sinks [net_sinks [[signal_pin $inst output] getNet]]
  if {![llength $sinks]} {
    fail "$name drives no load"
  }
  set root [chain_root $inst]
  set ends {}
  foreach sink $sinks {
    set pin [timer_pin $sink]
    set class [pin_class $pin]
    set logic 0
    if {$class eq "logic"} {
      set paths [find_timing_paths -through $pin -path_delay min]
      if {![llength $paths]} {
        dict set untraced $sink 1
        continue
      }
      set pin [[lindex $paths 0] pin]
      set class [pin_class $pin]
      set logic 1
    }
    set end [get_full_name $pin]
    dict set endpoint_class $end $class
    if {![dict exists $endpoint_logic $end] || !$logic} {
      dict set endpoint_logic $end $logic
    }
    dict set endpoint_root $end $root
    lappend ends $end
  }
  dict set buffer_ends $name [lsort -unique $ends]
  dict set buffer_master $name [[$inst getMaster] getName]
  dict set buffer_area $name [cell_area $inst]
}
if {[dict size $untraced]} {
  fail "no hold path through [dict size $untraced] sinks: [lrange [dict keys $untraced] 0 9]"
}

# Report helpers
proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc value {number} {
  return [expr {$number eq "" ? "-" : [format %.1f $number]}]
}

proc add {variable key amount} {
  upvar $variable table
  if {![info exists table]} {
    set table {}
  }
  dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0) + $amount}]
}

# Timing at the endpoints
proc tag_fields {path} {
  if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^])} [$path tag] -> scene clock mark]} {
    fail "unparsed path tag: [$path tag]"
  }
  return [list $scene $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# Earliest arrival at a pin from one clock edge in one scene
proc edge_arrival {pin scene clock edge} {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [v^]min (\S+) ([v^])} [$path tag] -> s c mark]} {
        continue
      }
      if {$s eq $scene && $c eq $clock && ($mark eq "^" ? "rise" : "fall") eq $edge} {
        if {$best eq "" || [$path arrival] < $best} {
          set best [$path arrival]
        }
      }
    }
    $paths finish
  }
  return $best
}

proc register_edge {pin} {
  set transition [active_transition [lindex [$pin vertices] 0]]
  return [expr {$transition eq "fall" ? " fall" : ""}]
}

# Uncertainty and pessimism removal (ps) from the path report, which is
# the only place the timer gives them
proc report_terms {pin} {
  sta::redirect_string_begin
  set failed [catch {report_checks -path_delay min -to $pin -format full -digits 4} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "report_checks at [get_full_name $pin]: $message"
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    fail "unparsed hold report at [get_full_name $pin]"
  }
  set uncertainty 0.0
  set removal 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> removal
  return [list $uncertainty [expr {-$removal}]]
}

# The worst hold path to an endpoint: slack, skew (capture clock arrival
# less launch clock arrival less pessimism removal), data delay from the
# launch clock pin, library hold time and uncertainty in ps, then both
# domains, the scene and the launch pin
proc hold_path {name {terms 0}} {
  set pin [timer_pin $name]
  set ends [find_timing_paths -to $pin -path_delay min]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set path [$end path]
  lassign [tag_fields $path] scene launch_clock launch_edge
  set pins [$path pins]
  set launch_pin [lindex $pins end]
  set launch_name "port [get_full_name $launch_pin]"
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set candidate [lindex $pins $i]
    if {[get_property $candidate is_register_clock]} {
      set launch_pin $candidate
      set launch_name [get_full_name $candidate]
      break
    }
  }
  set launch_arrival [edge_arrival $launch_pin $scene $launch_clock $launch_edge]
  if {$launch_arrival eq ""} {
    fail "no $launch_clock $launch_edge arrival at [get_full_name $launch_pin] for $name"
  }
  set capture [$end target_clk_path]
  set edge [$end target_clk_edge]
  if {$capture ne "NULL"} {
    set capture_arrival [$capture arrival]
  } else {
    set capture_arrival [expr {[$edge time] + [$end target_clk_delay]}]
  }
  set ps 1e12
  set slack  [expr {[$end slack] * $ps}]
  set data   [expr {([$end data_arrival_time] - $launch_arrival) * $ps}]
  set margin [expr {[$end margin] * $ps}]
  set extra  [expr {([$end data_required_time] - $capture_arrival - [$end margin]) * $ps}]
  set launch_domain $launch_clock
  if {[string match "port *" $launch_name]} {
    set launch_domain "$launch_clock (port)"
  } elseif {[get_property $launch_pin is_register_clock]} {
    append launch_domain [register_edge $launch_pin]
  }
  set capture_domain [get_name [$edge clock]]
  if {[$end is_output_delay]} {
    append capture_domain " (port)"
  } else {
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
      if {[get_property $clock_pin is_register_clock]} {
        append capture_domain [register_edge $clock_pin]
        break
      }
    }
  }

  # The report frees the path objects above
  set removal 0.0
  set uncertainty $extra
  if {$terms} {
    lassign [report_terms $pin] uncertainty removal
    if {abs($uncertainty - $removal - $extra) > 0.01} {
      fail [format "%s: report gives %.4f ps uncertainty and %.4f ps removal, path %.4f ps" \
              $name $uncertainty $removal $extra]
    }
  }
  set skew [expr {($capture_arrival - $launch_arrival) * $ps - $removal}]
  return [list $slack $skew $data $margin $uncertainty $launch_domain $capture_domain $scene $launch_name]
}

set endpoints [lsort [dict keys $endpoint_class]]
set with_buffers {}
foreach name $endpoints {
  dict set with_buffers $name [hold_path $name]
}

# Buffers removed
# remove_buffers strips every buffer of the design when its list is empty
# or a name is unknown, so the instance count is checked on both sides.
set hold_names [dict keys $buffer_ends]
set before [llength [$block getInsts]]
remove_buffers {*}$hold_names
set after [llength [$block getInsts]]
if {$before - $after != [llength $hold_names]} {
  fail "remove_buffers took [expr {$before - $after}] cells for [llength $hold_names] hold cells"
}
foreach inst [$block getInsts] {
  if {[hold_cell $inst]} {
    fail "[$inst getName] left after remove_buffers"
  }
}
if {$parasitics eq "placement estimate"} {
  estimate_parasitics -placement
}

set without_buffers {}
foreach name $endpoints {
  dict set without_buffers $name [hold_path $name 1]
}

# Repair trial
# Hold repair again on the design without its buffers, in this session's
# corners, with the release's cell list. Nothing is written.
set trial {}
if {[info exists ::env(HOLD_BUFFERS_TRIAL)] && $::env(HOLD_BUFFERS_TRIAL) eq "1"} {
  set_dont_use [env_value HOLD_BUFFERS_DONT_USE]
  repair_timing -hold -hold_margin $hold_target -max_buffer_percent 30
  set trial_count {}
  set trial_area {}
  foreach inst [$block getInsts] {
    if {[hold_cell $inst]} {
      set master [[$inst getMaster] getName]
      add trial_count $master 1
      add trial_area $master [cell_area $inst]
    }
  }
  set trial [list $trial_count $trial_area [worst_slack -min]]
}

# Cause
# Below the hold target without the buffers, an endpoint is put down to
# skew if it would pass with the capture clock no later than the launch
# clock, to uncertainty if it would pass without the uncertainty, to
# either if each alone would do, to both if only the two together would,
# and to a short path if neither would.
proc cause {path} {
  lassign $path slack skew data margin uncertainty
  if {$slack >= $::hold_target} {
    return none
  }
  set no_skew [expr {$slack + max($skew, 0.0) >= $::hold_target}]
  set no_uncertainty [expr {$slack + max($uncertainty, 0.0) >= $::hold_target}]
  if {$no_skew && $no_uncertainty} {
    return either
  } elseif {$no_skew} {
    return skew
  } elseif {$no_uncertainty} {
    return uncertainty
  } elseif {$slack + max($skew, 0.0) + max($uncertainty, 0.0) >= $::hold_target} {
    return both
  }
  return short
}

proc domains {name} {
  set path [dict get $::without_buffers $name]
  if {![llength $path]} {
    return "untimed"
  }
  return "[lindex $path 5] > [lindex $path 6]"
}

# Each buffer counts once, with the endpoint among its sinks that has the
# least slack without the buffers
proc worst_end {ends} {
  set worst ""
  set least ""
  foreach end $ends {
    set path [dict get $::without_buffers $end]
    if {[llength $path] && ($least eq "" || [lindex $path 0] < $least)} {
      set least [lindex $path 0]
      set worst $end
    }
  }
  return [expr {$worst eq "" ? [lindex $ends 0] : $worst}]
}

set buffer_key {}
set shared 0
dict for {name ends} $buffer_ends {
  set end [worst_end $ends]
  dict set buffer_key $name [list [dict get $endpoint_class $end] [domains $end]]
  if {[llength [lsort -unique [lmap item $ends {dict get $endpoint_class $item}]]] > 1} {
    incr shared
  }
}

# Reports
proc master_list {names} {
  set masters {}
  foreach name $names {
    dict incr masters [regsub {_ASAP7_75t_} [dict get $::buffer_master $name] _]
  }
  return [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    string cat "$master $count"}] ", "]
}

puts "Hold buffers in $database"
puts "SDC $sdc"
puts "Corners $corners, parasitics $parasitics, hold target $hold_target ps"
puts ""

set master_count {}
set master_area {}
set total_area 0.0
dict for {name master} $buffer_master {
  add master_count $master 1
  add master_area $master [dict get $buffer_area $name]
  set total_area [expr {$total_area + [dict get $buffer_area $name]}]
}
puts [format "%-28s %8s %10s" Master Cells "Area um2"]
foreach master [lsort [dict keys $master_count]] {
  puts [format "%-28s %8d %10.2f" $master [dict get $master_count $master] [dict get $master_area $master]]
}
puts [format "%-28s %8d %10.2f" Total [dict size $buffer_master] $total_area]
puts ""

set class_count {}
set class_area {}
set class_names {}
dict for {name key} $buffer_key {
  set class [lindex $key 0]
  add class_count $class 1
  add class_area $class [dict get $buffer_area $name]
  dict lappend class_names $class $name
}
set class_ends {}
set class_logic {}
dict for {end class} $endpoint_class {
  add class_ends $class 1
  add class_logic $class [dict get $endpoint_logic $end]
}
puts [format "%-14s %7s %9s %9s %7s  %s" Class Buffers "Area um2" Endpoints "Logic" Masters]
foreach class [lsort [dict keys $class_count]] {
  puts [format "%-14s %7d %9.2f %9s %7s  %s" $class [dict get $class_count $class] \
          [dict get $class_area $class] [dict get $class_ends $class] \
          [dict get $class_logic $class] [master_list [dict get $class_names $class]]]
}
puts "Logic: endpoints reached through logic past the buffers."
puts "Buffers whose endpoints fall in more than one class: $shared"
puts ""

set key_count {}
set key_area {}
set key_names {}
dict for {name key} $buffer_key {
  add key_count $key 1
  add key_area $key [dict get $buffer_area $name]
  dict lappend key_names $key $name
}
puts [format "%-14s %-32s %7s %9s  %s" Class "Launch > capture" Buffers "Area um2" Masters]
foreach key [lsort [dict keys $key_count]] {
  puts [format "%-14s %-32s %7d %9.2f  %s" {*}$key [dict get $key_count $key] \
          [dict get $key_area $key] [master_list [dict get $key_names $key]]]
}
puts ""

set causes {skew uncertainty either both short}
puts [format "%-14s %-32s %5s %6s %6s %6s %6s %6s %6s %6s %5s %5s %5s %6s %5s %5s" \
        Class "Launch > capture" Ends Direct With Slack Worst Skew Data Hold \
        Need Skew Unc Either Both Short]
set groups {}
foreach name $endpoints {
  dict lappend groups [list [dict get $endpoint_class $name] [domains $name]] $name
}
foreach key [lsort [dict keys $groups]] {
  set repaired {}
  set slacks {}
  set skews {}
  set datas {}
  set margins {}
  set direct 0
  set counts [dict create none 0 skew 0 uncertainty 0 either 0 both 0 short 0]
  foreach name [dict get $groups $key] {
    if {[lindex [dict get $endpoint_root $name] 0] eq "register" && ![dict get $endpoint_logic $name]} {
      incr direct
    }
    set with [dict get $with_buffers $name]
    if {[llength $with]} {
      lappend repaired [lindex $with 0]
    }
    set path [dict get $without_buffers $name]
    if {![llength $path]} {
      continue
    }
    lassign $path slack skew data margin
    lappend slacks $slack
    lappend skews $skew
    lappend datas $data
    lappend margins $margin
    dict incr counts [cause $path]
  }
  set need [expr {[llength $slacks] - [dict get $counts none]}]
  set least [expr {[llength $repaired] ? [tcl::mathfunc::min {*}$repaired] : ""}]
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
  puts [format "%-14s %-32s %5d %6d %6s %6s %6s %6s %6s %6s %5d %5d %5d %6d %5d %5d" {*}$key \
          [llength [dict get $groups $key]] $direct [value $least] [value [median $slacks]] \
          [value $worst] [value [median $skews]] [value [median $datas]] [value [median $margins]] \
          $need {*}[lmap label $causes {dict get $counts $label}]]
}
puts ""
puts "Ends: endpoints. Direct: fed from a register output through buffers and inverters only."
puts "With: least slack with the buffers. Slack, Skew, Data, Hold: medians without them (ps),"
puts "Worst the least slack. Need: below $hold_target ps without the buffers, split by cause."

if {[llength $trial]} {
  lassign $trial counts areas worst
  puts ""
  puts "Repair trial without the buffers, corners $corners: worst hold slack after it [value $worst] ps"
  set total 0
  set area 0.0
  dict for {master count} $counts {
    puts [format "  %-28s %8d %10.2f" $master $count [dict get $areas $master]]
    incr total $count
    set area [expr {$area + [dict get $areas $master]}]
  }
  puts [format "  %-28s %8d %10.2f" Total $total $area]
}

# Endpoint table
if {[info exists ::env(HOLD_BUFFERS_DUMP)] && $::env(HOLD_BUFFERS_DUMP) ne ""} {
  set endpoint_buffers {}
  dict for {name ends} $buffer_ends {
    foreach end $ends {
      add endpoint_buffers $end 1
    }
  }
  set stream [open $::env(HOLD_BUFFERS_DUMP) w]
  puts $stream [join {endpoint class logic buffers root_kind root slack_with slack skew data hold
                      uncertainty launch capture scene launch_pin cause} "\t"]
  foreach name $endpoints {
    set with [dict get $with_buffers $name]
    set path [dict get $without_buffers $name]
    set fields [list $name [dict get $endpoint_class $name] [dict get $endpoint_logic $name] \
                  [dict get $endpoint_buffers $name] {*}[dict get $endpoint_root $name] \
                  [value [lindex $with 0]]]
    if {[llength $path]} {
      lassign $path slack skew data margin uncertainty launch capture scene launch_pin
      lappend fields [value $slack] [value $skew] [value $data] [value $margin] [value $uncertainty] \
        $launch $capture $scene $launch_pin [cause $path]
    } else {
      lappend fields - - - - - untimed untimed - - -
    }
    puts $stream [join $fields "\t"]
  }
  close $stream
  puts "Endpoint table: $::env(HOLD_BUFFERS_DUMP)"
}
exit 0
