# ============================================================================
# cts_report.tcl
# Clock latency and slack by clock after the tree
# ============================================================================

source $::env(UARU_FLOW)/scripts/cts_latency.tcl

# The caller names the report and its parasitics, after the tree by default
if {![info exists ::cts_report_name]} {
  set ::cts_report_name        4_cts_clocks.rpt
  set ::cts_report_parasitics "placement parasitics, clock wires as M5"
}
set report_path $::env(REPORTS_DIR)/$::cts_report_name
set report [open $report_path w]

# ============================================================================
# Leaf latency
# ============================================================================

# Register pins off the early tap, late arrival of the active edge. The
# divider group is left out here and listed by the clock table.
puts $report "Leaf latency (ps), $::cts_report_parasitics"
puts $report [format "%-8s %-7s %7s %8s %8s %8s %8s" Corner Clock Sinks Min Mean Max Spread]
foreach corner {slow fast} {
  foreach clock {clk_bs clk_d2 clk_d4 pclk} {
    set values [::cts_latencies $clock $corner]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-8s %-7s %7d %8.1f %8.1f %8.1f %8.1f" $corner $clock \
                    [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  foreach name [concat {clk_bs_tree clk_bs_fall_tree} [::cts_gated_nets]] {
    set values [::cts_tree_latencies [[ord::get_db_block] findNet $name] $corner]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-8s %-7s %7d %8.1f %8.1f %8.1f %8.1f  %s" $corner clk_bs \
                    [llength $values] $low $mean $high [expr {$high - $low}] $name]
  }
}

# clk_d4_out at its port
set port [sta::get_port_pin [get_ports clk_d4_out]]
foreach corner {slow fast} {
  set vertex [lindex [$port vertices] 0]
  set worst ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set found [$paths next]
    if {[regexp "^\\S+ $corner \\S+ clk_d4_out \\^ \\(clock prop" [$found tag]]} {
      set time [expr {[$found arrival] * 1e12}]
      set worst [expr {$worst eq "" ? $time : max($worst, $time)}]
    }
  }
  $paths finish
  # With its buffer cut off, the port keeps a bare source arrival of 0
  if {$worst eq "" || $worst <= 0.0} {
    utl::error FLW 950 "cts_report.tcl: no clk_d4_out arrival at its port at $corner"
  }
  puts $report [format "%-8s %-7s %7s %8s %8.1f" $corner clk_d4_out port "" $worst]
}
puts $report "With both corners loaded, the divided clocks take the slow corner's\
latency up to the divider at the fast corner too. The clock table, run one\
corner at a time, is the reference for the fast corner."
puts $report ""

# ============================================================================
# Slack by clock
# ============================================================================

puts $report "Slack by capture clock (ps)"
puts $report [format "%-8s %-12s %10s %12s %10s %12s" Corner Group "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
set groups [lmap clock [all_clocks] {get_property $clock name}]
lappend groups {path delay}
foreach corner {slow fast} {
  foreach name $groups {
    set row [list $corner $name]
    foreach delay {max min} {
      set worst [find_timing_paths -path_delay $delay -corner $corner -path_group [list $name] \
                   -group_path_count 1 -endpoint_path_count 1]
      if {![llength $worst]} {
        lappend row - -
        continue
      }
      # Path ends die with the next search, so the slack is read first
      set wns [get_property [lindex $worst 0] slack]
      set failing [find_timing_paths -path_delay $delay -corner $corner -path_group [list $name] \
                     -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      lappend row [format %.1f $wns] [format %.1f $total]
    }
    puts $report [format "%-8s %-12s %10s %12s %10s %12s" {*}$row]
  }
}
close $report

puts [exec cat $report_path]
