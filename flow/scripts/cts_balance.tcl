# ============================================================================
# cts_balance.tcl
# Root delays between clk_bs, clk_d2 and clk_d4
# ============================================================================

# The tree builder balances each tree on its own. Delay cells at the roots
# then place the clk_bs leaves UARU_BS_LEAD ahead of clk_d2, and the clk_d4
# leaves level with clk_d2.

set block  [ord::get_db_block]
set corner slow

source $::env(UARU_FLOW)/scripts/cts_latency.tcl

# ============================================================================
# Root delays
# ============================================================================

# Delay cells go in series ahead of a tree's head buffer, where each one
# drives only the next cell's input. The head buffer keeps driving the tree,
# so a cell adds its own delay and no more.
proc ::cts_insert_delay {head count cell} {
  set input [$head findITerm A]
  if {$input eq "NULL"} {
    set input [$head findITerm CLK]
  }
  lassign [::cts_pin_xy $input] x y
  for {set step 0} {$step < $count} {incr step} {
    set feed [$input getNet]
    set name [$head getName]_delay
    set index 0
    while {[[ord::get_db_block] findNet ${name}_$index] ne "NULL"} {
      incr index
    }
    set delayed [::cts_net ${name}_$index]
    $input disconnect
    $input connect $delayed
    ::cts_buffer $cell ${name}_${index}_buf $x $y $feed $delayed
  }
}

set coarse_cell $::env(UARU_CTS_DELAY_CELL)
set fine_cell   $::env(UARU_CTS_FINE_DELAY_CELL)
set lead        $::env(UARU_BS_LEAD)
set trees [dict create]
foreach tree {clk_bs clk_bs_fall clk_d2 clk_d2_fall clk_d4 clk_d4_fall} {
  if {[$block findNet ${tree}_tree] ne "NULL"} {
    dict set trees $tree ${tree}_tree
  }
}
set divided [lsearch -all -inline -glob [dict keys $trees] clk_d*]
dict for {name edge} $::cts_gated_trees {
  dict set trees $name $name
}

# ============================================================================
# Root buffers
# ============================================================================

# The tree builder moves the driver of each tree net to the centre of its
# sinks. The head and root buffers go back to the root, so that they, and
# not the trunk or a multiplexer, drive the wire to the top of the tree.
dict for {tree name} $trees {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  $driver setLocation {*}$::cts_root
}

# clk_d4 also drives the clk_d4_out buffer, and the tree builder puts its
# registers behind one more buffer for that. The registers' tree hangs on
# the root net directly instead, and clk_d4_out keeps its early branch.
dict for {tree name} $trees {
  set split [$block findNet ${name}_regs]
  if {$split eq "NULL"} {
    continue
  }
  set buffer [[$split getFirstOutput] getInst]
  foreach iterm [$split getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect [$block findNet $name]
    }
  }
  puts "Register split buffer [$buffer getName] removed from $name"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $split
}

# ============================================================================
# Leaf balance
# ============================================================================

# The tree builder left regions of the clk_bs trees up to 60 ps apart (trial
# X1 at the clock-tree stage). Every earlier leaf of the two clk_bs trees gets
# delay cells ahead of its leaf buffer, up to the latest leaf of both trees,
# which lifts their mean towards the divided trees without raising their
# latest sink. The divided trees are left as built, since their latest sinks
# bind their cap.
proc ::cts_leaf_latency {net corner} {
  set worst ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [::cts_sta_pin $iterm]
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set time [::cts_pin_latency $pin $corner]
    if {$time ne "" && ($worst eq "" || $time > $worst)} {
      set worst $time
    }
  }
  return $worst
}

proc ::cts_leaf_table {roots corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set table {}
  foreach root $roots {
    foreach net [::cts_leaf_nets [[ord::get_db_block] findNet $root]] {
      set time [::cts_leaf_latency $net $corner]
      if {$time ne ""} {
        dict set table [$net getName] $time
      }
    }
  }
  return $table
}

set leaf_roots [concat {clk_bs_tree clk_bs_fall_tree} [dict keys $::cts_gated_trees]]
set leaves [::cts_leaf_table $leaf_roots $corner]
set latest [tcl::mathfunc::max {*}[dict values $leaves]]
puts [format "Leaf balance: %d clk_bs leaves, %.1f to %.1f ps" [dict size $leaves] \
        [tcl::mathfunc::min {*}[dict values $leaves]] $latest]
set ranked [lsort -real -decreasing -stride 2 -index 1 $leaves]
puts "Latest leaves: [join [lmap {name time} [lrange $ranked 0 15] {format "%s %.1f" $name $time}] {, }]"
if {[info exists ::env(UARU_CTS_TRIAL)] && $::env(UARU_CTS_TRIAL) ne ""} {
  puts "Trial means: [join [lmap {tree name} $trees {format "%s %.1f" $tree [::cts_tree_mean [$block findNet $name] $corner]}] {, }] ps"
  exit 0
}

# Cell delays at SS ahead of a leaf buffer, from trial X2. The fine cell is
# counted with 6 ps to spare, so that no leaf lands more than 6 ps late.
set leaf_step [dict create $coarse_cell 31.0 $fine_cell 20.0]
for {set round 1} {$round <= 3} {incr round} {
  set cell  [expr {$round == 1 ? $coarse_cell : $fine_cell}]
  set delay [dict get $leaf_step $cell]
  set spare [expr {$round == 1 ? 0.0 : 6.0}]
  set added 0
  dict for {name time} $leaves {
    set count [expr {int(floor(($latest - $time + $spare) / $delay))}]
    if {$count > 0} {
      set driver [[[$block findNet $name] getFirstOutput] getInst]
      ::cts_insert_delay $driver $count $cell
      incr added $count
    }
  }
  if {!$added} {
    break
  }
  global_connect
  set leaves [::cts_leaf_table $leaf_roots $corner]
  puts [format "Leaf balance round %d: %d x %s, leaves %.1f to %.1f ps" $round $added $cell \
          [tcl::mathfunc::min {*}[dict values $leaves]] [tcl::mathfunc::max {*}[dict values $leaves]]]
}

# ============================================================================
# Balance
# ============================================================================

# The earlier divided trees are raised to within UARU_DIVIDED_WINDOW of the
# latest one, by mean leaf latency at the slow corner. The clk_bs trees are
# raised only where they trail the later divided tree by more than
# UARU_BS_LEAD, since each picosecond there adds to the clk_bs cap. Trial
# X5 raised clk_bs by 17 ps at a lead of 60 ps, which left a projected 7 ps
# under the cap at the routed layout. Coarse
# cells take up the bulk and fine cells the rest, each cell's delay learned
# from the rounds before.
proc ::cts_measure {trees corner} {
  estimate_parasitics -placement
  set means {}
  dict for {tree name} $trees {
    dict set means $tree [::cts_tree_mean [[ord::get_db_block] findNet $name] $corner]
  }
  return $means
}

set window [expr {double($::env(UARU_DIVIDED_WINDOW))}]
set means  [::cts_measure $trees $corner]
set later  [tcl::mathfunc::max {*}[lmap tree $divided {dict get $means $tree}]]
set wanted [dict create]
foreach tree {clk_bs clk_bs_fall} {
  dict set wanted $tree [expr {max([dict get $means $tree], $later - $lead)}]
}
foreach tree $divided {
  dict set wanted $tree [expr {max([dict get $means $tree], $later - $window / 2)}]
}

# clk_d2 crosses with clk_bs on one side and clk_d4 on the other, so it aims
# midway between the clk_bs trees and the later divided tree (trial X3:
# raised to clk_d4, it left 95.5 ps at a clk_bs to clk_d2 pair).
set bs_mean [tcl::mathfunc::max [dict get $wanted clk_bs] [dict get $wanted clk_bs_fall]]
foreach tree {clk_d2 clk_d2_fall} {
  if {[dict exists $means $tree]} {
    dict set wanted $tree [expr {max([dict get $means $tree], ($bs_mean + $later) / 2)}]
  }
}
# A gated tree moves with the clk_bs tree of its edge
dict for {name edge} $::cts_gated_trees {
  dict set wanted $name [expr {[dict get $means $name] + [dict get $wanted $edge] - [dict get $means $edge]}]
}
set step [dict create $coarse_cell 31.0 $fine_cell 20.0]
puts "Balance targets: [join [lmap {tree value} $wanted {format "%s %.1f" $tree $value}] {, }] ps"

for {set round 1} {$round <= 4} {incr round} {
  puts "Balance round $round: [join [lmap {tree mean} $means {format "%s %.1f" $tree $mean}] {, }] ps"
  set cell  [expr {$round == 1 ? $coarse_cell : $fine_cell}]
  set spare [expr {$round == 1 ? 0.0 : 6.0}]
  set added {}
  dict for {tree name} $trees {
    set short [expr {[dict get $wanted $tree] - [dict get $means $tree]}]
    set count [expr {int(floor(($short + $spare) / [dict get $step $cell]))}]
    if {$count > 0} {
      puts [format "  %s: %.1f ps short, %d x %s" $tree $short $count $cell]
      ::cts_insert_delay [[[$block findNet $name] getFirstOutput] getInst] $count $cell
      dict set added $tree $count
    }
  }
  if {![dict size $added] && $round > 1} {
    break
  }
  global_connect
  set before $means
  set means [::cts_measure $trees $corner]
  set gains {}
  dict for {tree count} $added {
    lappend gains [expr {([dict get $means $tree] - [dict get $before $tree]) / $count}]
  }
  # A learned delay only raises the step. One round read 6.4 ps for a fine
  # cell that then gave 15.9, and the next round's count overshot every
  # tree by up to 62 ps, past the caps.
  if {[llength $gains]} {
    set gain [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    puts [format "  %s: %.1f ps a cell" $cell $gain]
    if {$gain > [dict get $step $cell]} {
      dict set step $cell $gain
    }
  }
}
puts "Balanced: [join [lmap {tree mean} $means {format "%s %.1f" $tree $mean}] {, }] ps"
