# ============================================================================
# clock_table.tcl
# Insertion delay and pair skew per clock, one corner
# ============================================================================

# Run with openroad -exit at one corner. Inputs come from the CLOCK_TABLE_*
# variables read below, with CLOCK_TABLE_SPEF or else CLOCK_TABLE_RC (a wire
# RC script for estimate_parasitics -placement). CLOCK_TABLE_DUMP, if set,
# names a file for every clock pin's latency.

# ============================================================================
# The specification's caps (ps)
# ============================================================================

array set insertion_cap {
  clk_bs      350
  clk_d2      420
  clk_d4      420
  clk_d4_out  420
  pclk        {}
}
set skew_cap     80
set spread_cap   80
set related      {clk_bs clk_d2 clk_d4}
set table_clocks {clk_bs clk_d2 clk_d4 clk_d4_out pclk}
set failures     {}

source [file join [file dirname [info script]] check_common.tcl]

proc miss {message} {
  lappend ::failures $message
}

# ============================================================================
# Design, corner and parasitics
# ============================================================================

load_timed_layout CLOCK_TABLE

foreach name $table_clocks {
  if {[sta::find_clock $name] eq "NULL"} {
    fail "clock $name is not defined by $sdc"
  }
}

# ============================================================================
# Clock pin latencies
# ============================================================================

# Late arrival of the clock edge that the pin acts on, less the edge's own
# time, so that divided clocks count from the clk_bs port like clk_bs.
proc pin_latency {pin {transition ""}} {
  if {$transition eq ""} {
    set transition [active_transition [lindex [$pin vertices] 0]]
  }
  if {$transition eq ""} {
    return {}
  }
  return [clock_latencies $pin $transition max]
}

# Register clock pins, then macro clock pins
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [get_full_name [$pin instance]] $pin
}

set macros {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    set cell [sta::find_instance [$instance getName]]
    lappend macros $cell
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        dict lappend clock_pins [get_full_name $cell] $pin
      }
    }
  }
}

set latency {}
set sinks {}
set pin_of {}
dict for {instance pins} $clock_pins {
  foreach pin $pins {
    dict set pin_of [get_full_name $pin] $pin
    dict for {clock value} [pin_latency $pin] {
      dict set latency [get_full_name $pin] $clock $value
      dict lappend sinks $clock [get_full_name $pin]
    }
  }
}
if {![dict size $latency]} {
  fail "no register or macro clock pin has a propagated clock"
}

# Optionally every pin's latency, for checks/latency_compare.py. Sign-off
# gives each register the latency midway between the earliest early and
# the latest late arrival of its active edge, so that the derates cancel;
# the file holds that figure beside the table's late one.
proc pin_early_latency {pin} {
  set transition [active_transition [lindex [$pin vertices] 0]]
  if {$transition eq ""} {
    return {}
  }
  return [clock_latencies $pin $transition min]
}

if {[info exists ::env(CLOCK_TABLE_DUMP)] && $::env(CLOCK_TABLE_DUMP) ne ""} {
  set dump [open $::env(CLOCK_TABLE_DUMP) w]
  dict for {label clocks} $latency {
    set early [pin_early_latency [dict get $pin_of $label]]
    dict for {clock value} $clocks {
      if {![dict exists $early $clock]} {
        fail "no early arrival of $clock at $label"
      }
      set middle [expr {([dict get $early $clock] + $value) / 2.0}]
      puts $dump "$clock\t$label\t[format %.3f $middle]\t[format %.3f $value]"
    }
  }
  close $dump
}

# ============================================================================
# Divider flops on the early clk_bs tap
# ============================================================================

# The divider flops are the registers behind the generated clocks' source
# pins. Every register clock pin on the nets from those flops up to the
# input of their clock gate is on the same early tap.
set divider {}
set generated 0
foreach name {clk_d2 clk_d4} {
  set source [lindex [[sta::find_clock $name] sources] 0]
  if {[sta::Pin_is_top_level_port $source]} {
    continue
  }
  incr generated
  foreach start [get_fanin -to $source -startpoints_only -flat -trace_arcs enabled] {
    set label [get_full_name $start]
    if {[dict exists $latency $label]} {
      dict set divider $label 1
    }
  }
}
if {$generated != 2 || ![dict size $divider]} {
  fail "no divider flop found behind the sources of clk_d2 and clk_d4"
}

proc add_sinks {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[dict exists $::latency [get_full_name $pin]]} {
      dict set ::early [get_full_name $pin] 1
    }
  }
}

set early $divider
foreach label [dict keys $divider] {
  set net [get_nets -of_objects [dict get $pin_of $label]]
  for {set step 0} {$step < 8} {incr step} {
    add_sinks $net
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1 || [sta::Pin_is_top_level_port [lindex $drivers 0]]} {
      break
    }
    set driver [[lindex $drivers 0] instance]
    set cell [get_lib_cells -of_objects $driver]
    if {[string match ICG* [get_name $cell]]} {
      foreach pin [get_pins -of_objects $driver] {
        if {[get_name [$pin liberty_port]] eq "CLK"} {
          add_sinks [get_nets -of_objects $pin]
        }
      }
      break
    }
    if {![$cell is_buffer] && ![$cell is_inverter]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  }
}

# ============================================================================
# Insertion delay
# ============================================================================

proc statistics {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
              [tcl::mathfunc::max {*}$values]]
}

proc cap_result {value cap} {
  if {$cap eq ""} {
    return "-"
  }
  return [expr {$value <= $cap ? "ok" : "OVER"}]
}

puts "Clock table at corner $corner"
puts "Database   $database"
puts "Parasitics $parasitics"
puts ""
puts "Insertion delay (ps), late arrival of the active edge at each sink"
puts [format "%-12s %7s %8s %8s %8s %6s  %s" Clock Sinks Min Mean Max Cap Result]

set mean {}
foreach clock $table_clocks {
  set values {}
  if {$clock eq "clk_d4_out"} {
    set port [sta::get_port_pin [get_ports clk_d4_out]]
    set value [pin_latency $port rise]
    if {![dict exists $value clk_d4_out]} {
      fail "no arrival of clk_d4_out at its port"
    }
    lappend values [dict get $value clk_d4_out]
  } elseif {[dict exists $sinks $clock]} {
    foreach label [dict get $sinks $clock] {
      if {![dict exists $early $label]} {
        lappend values [dict get $latency $label $clock]
      }
    }
  }
  if {![llength $values]} {
    fail "clock $clock reaches no sink"
  }
  lassign [statistics $values] low average high
  dict set mean $clock $average
  set result [cap_result $high $insertion_cap($clock)]
  if {$result eq "OVER"} {
    miss "$clock insertion [format %.1f $high] ps over $insertion_cap($clock) ps"
  }
  set cap [expr {$insertion_cap($clock) eq "" ? "-" : $insertion_cap($clock)}]
  puts [format "%-12s %7d %8.1f %8.1f %8.1f %6s  %s" $clock [llength $values] \
            $low $average $high $cap $result]
}

# ============================================================================
# Pair skew
# ============================================================================

# Scan inputs carry shift paths only, and a clock gate's enable is a gating
# check rather than a register pair.
set endpoints {}
foreach pin [all_registers -data_pins] {
  if {[get_name [$pin liberty_port]] ni {SI SE}} {
    lappend endpoints $pin
  }
}
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
      lappend endpoints $pin
    }
  }
}

set worst {}
set divider_pairs 0
set divider_worst 0.0
foreach endpoint $endpoints {
  set instance [get_full_name [$endpoint instance]]
  if {![dict exists $clock_pins $instance]} {
    continue
  }
  set starts [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled]
  foreach capture [dict get $clock_pins $instance] {
    set capture_label [get_full_name $capture]
    if {![dict exists $latency $capture_label]} {
      continue
    }
    foreach start $starts {
      set launch_label [get_full_name $start]
      if {![dict exists $latency $launch_label]} {
        continue
      }
      dict for {capture_clock capture_time} [dict get $latency $capture_label] {
        dict for {launch_clock launch_time} [dict get $latency $launch_label] {
          if {$launch_clock ne $capture_clock
              && ($launch_clock ni $related || $capture_clock ni $related)} {
            continue
          }
          set skew [expr {abs($capture_time - $launch_time)}]
          if {[dict exists $early $capture_label] && [dict exists $early $launch_label]} {
            incr divider_pairs
            set divider_worst [expr {max($divider_worst, $skew)}]
            continue
          }
          set key [lsort [list $launch_clock $capture_clock]]
          if {![dict exists $worst $key]} {
            dict set worst $key [list 0 -1.0 {}]
          }
          lassign [dict get $worst $key] count largest pair
          incr count
          if {$skew > $largest} {
            set largest $skew
            set pair "$launch_label -> $capture_label"
          }
          dict set worst $key [list $count $largest $pair]
        }
      }
    }
  }
}

puts ""
puts "Skew (ps) over launch and capture register pairs with a timing path"
puts [format "%-16s %8s %8s %6s  %-6s %s" Domain Pairs Skew Cap Result "Worst pair"]
set domains {}
foreach clock {clk_bs clk_d2 clk_d4 pclk} {
  lappend domains [list $clock $clock]
}
lappend domains {clk_bs clk_d2} {clk_bs clk_d4} {clk_d2 clk_d4}
foreach key $domains {
  set label [join [lsort -unique $key] /]
  if {![dict exists $worst [lsort $key]]} {
    if {[llength [lsort -unique $key]] == 1} {
      fail "no register pair found within $label"
    }
    puts [format "%-16s %8d %8s %6d  %-6s %s" $label 0 - $skew_cap - "no crossing pair"]
    continue
  }
  lassign [dict get $worst [lsort $key]] count largest pair
  set result [cap_result $largest $skew_cap]
  if {$result eq "OVER"} {
    miss "$label skew [format %.1f $largest] ps over $skew_cap ps ($pair)"
  }
  puts [format "%-16s %8d %8.1f %6d  %-6s %s" $label $count $largest $skew_cap $result $pair]
}

# ============================================================================
# Cross-ratio arrival spread
# ============================================================================

set means {}
foreach clock $related {
  lappend means [dict get $mean $clock]
}
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
set result [cap_result $spread $spread_cap]
if {$result eq "OVER"} {
  miss "cross-ratio arrival spread [format %.1f $spread] ps over $spread_cap ps"
}
puts ""
puts "Cross-ratio arrival spread (ps), largest difference of mean arrivals"
puts [format "%-10s %-10s %-10s %8s %6s  %s" clk_bs clk_d2 clk_d4 Spread Cap Result]
puts [format "%-10.1f %-10.1f %-10.1f %8.1f %6d  %s" {*}$means $spread $spread_cap $result]

# ============================================================================
# Divider flops
# ============================================================================

# These flops sit on an early clk_bs tap so that the divided trees can meet
# their insertion cap. They exchange data only with each other, so their
# offset from the balanced clk_bs sinks is listed and not judged.
puts ""
puts "Early clk_bs tap (ps), offset from the mean balanced clk_bs arrival"
puts [format "%-48s %8s %8s  %s" "Clock pin" Latency Offset Role]
foreach label [lsort [dict keys $early]] {
  dict for {clock value} [dict get $latency $label] {
    set role [expr {[dict exists $divider $label] ? "divider" : "same tap"}]
    set offset [expr {$value - [dict get $mean clk_bs]}]
    puts [format "%-48s %8.1f %8.1f  %s" $label $value $offset $role]
  }
}
puts [format "Pairs within the tap: %d, largest skew %.1f ps" $divider_pairs $divider_worst]

# ============================================================================
# Result
# ============================================================================

puts ""
if {[llength $failures]} {
  foreach message $failures {
    puts "OVER: $message"
  }
  fail "[llength $failures] figures over their caps at $corner"
}
puts "PASS: every insertion and skew figure within its cap at $corner"
exit 0
