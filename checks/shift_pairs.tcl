# ============================================================================
# shift_pairs.tcl
# Register pair skew in shift mode, one corner
# ============================================================================

# Run with openroad -exit at one corner. In shift mode one clock, scan_clk
# on the clk_bs port, reaches every register through the test multiplexers
# of the divided clocks and pclk. The clock table (clock_table.tcl) judges
# the functional mode; this script takes every pair of registers with a
# timing path in shift mode, scan inputs included, and holds the skew of
# their clock pins' late latencies to the specification's 80 ps.
# Inputs: SHIFT_PAIRS_DB, SHIFT_PAIRS_SDC, SHIFT_PAIRS_CORNER,
# SHIFT_PAIRS_LIBS, and SHIFT_PAIRS_SPEF or else SHIFT_PAIRS_RC (a wire RC
# script for estimate_parasitics -placement). The largest pair is printed with
# each register's late latency (ps) in brackets.

set skew_cap 80

source [file join [file dirname [info script]] check_common.tcl]

load_timed_layout SHIFT_PAIRS

if {[sta::find_clock scan_clk] eq "NULL"} {
  fail "$sdc defines no scan_clk"
}

# Late latency (ps) at a clock pin, over the clock edges that reach it
proc late_latency {pin} {
  set worst ""
  foreach transition {rise fall} {
    dict for {clock value} [clock_latencies $pin $transition max] {
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

set latency {}
foreach pin [all_registers -clock_pins] {
  set value [late_latency $pin]
  if {$value ne ""} {
    dict set latency [get_full_name [$pin instance]] $value
  }
}
if {![dict size $latency]} {
  fail "no register clock pin has a propagated clock"
}

set pairs 0
set largest -1.0
set worst_pair ""
set over {}
foreach pin [all_registers -data_pins] {
  set capture [get_full_name [$pin instance]]
  if {![dict exists $latency $capture]} {
    continue
  }
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
    set launch [get_full_name [$start instance]]
    if {$launch eq $capture || ![dict exists $latency $launch]} {
      continue
    }
    incr pairs
    set skew [expr {abs([dict get $latency $capture] - [dict get $latency $launch])}]
    if {$skew > $largest} {
      set largest $skew
      set worst_pair [format "%s (%.1f) -> %s/%s (%.1f)" $launch [dict get $latency $launch] \
                        $capture [get_name [$pin liberty_port]] [dict get $latency $capture]]
    }
    if {$skew > $skew_cap} {
      lappend over [format "%s -> %s %.1f ps" $launch $capture $skew]
    }
  }
}
if {!$pairs} {
  fail "no register pair with a timing path in shift mode"
}

puts "Shift-mode register pairs at corner $corner"
puts "Database   $database"
puts "Parasitics $parasitics"
puts [format "Clocked registers %d, pairs %d, largest skew %.1f ps (cap %d): %s" \
        [dict size $latency] $pairs $largest $skew_cap $worst_pair]
if {[llength $over]} {
  foreach line [lrange $over 0 19] {
    puts "  over: $line"
  }
  fail "[llength $over] shift-mode pairs over $skew_cap ps at $corner"
}
puts "PASS: every shift-mode register pair within $skew_cap ps at $corner"
exit 0
