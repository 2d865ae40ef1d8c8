# ============================================================================
# eco.tcl
# Timing ECO on the routed database, as a stage of its own
# ============================================================================

# Run through ORFS ('make eco'), in a layout variant of its own, on a copy of
# a routed design (6_eco_in.odb). The mode's SDC is read against the built
# tree (6_eco_mode.sdc sources it), and timing comes from the routed
# design's extracted parasitics (UARU_ECO_SPEF), read into both corners.
# Setup and hold are repaired with the flow's margins, the new and changed
# cells are legalized with every other cell locked, the nets of changed
# cells are routed again, and the result is written as
# 6_1_fill.odb, from which the stock final report and GDS steps go on. The
# functional SDC of the routed design (6_eco_in.sdc) goes on with it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_mode.sdc

set block [ord::get_db_block]

set spef  $::env(UARU_ECO_SPEF)
if {![file isfile $spef]} {
  utl::error FLW 970 "eco.tcl: no extracted parasitics $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

proc ::eco_report {label} {
  puts "ECO $label, worst slack over both corners:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
::eco_report "before"

# ============================================================================
# Cells before the change
# ============================================================================

# Signal nets on an instance's pins, pin by pin
proc ::eco_pin_nets {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pairs [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pairs
}

set before {}
set before_nets {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set before_nets [$inst getName] [::eco_pin_nets $inst]
}

# Wire entries of every routed net, to find the nets that the router
# changes besides those routed again
set before_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set before_wires [$net getName] [[$net getWire] count]
  }
}

# ============================================================================
# Repair
# ============================================================================

# The routing layers are set before incremental routing starts, so that
# the nets routed again keep the layers of the first routing: clock nets on
# MIN_CLK_ROUTING_LAYER and above. Release 2.0's first rounds (run L2) set
# them only before detailed routing.
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The hold buffers HB1xp67 to HB4xp67 serve hold repair only. Freed for
# every repair in run L2, they became the ECO's long-wire buffers, and
# HB1xp67 there broke the slew and capacitance limits at sign-off (12 and
# 4 pins).
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set_dont_use $hold_cells

# Slew is repaired with a margin on the extracted parasitics. Run C4 passed
# the flow's repair and still read 333.8 ps against 320 ps at sign-off, at
# the far end of the wire to scan_out[14].
set ::env(SLEW_MARGIN) 10
set ::env(UARU_MODE_SDC) $::env(UARU_ECO_MODE_SDC)
source $::env(UARU_FLOW)/scripts/scan_repairs.tcl

# Clock leaves whose sinks see more than 60 ps of slew at the slow corner
# are repaired in passes. Sign-off allows 60 ps at TT, where run C5's worst
# leaves read 0.93 times their slew at SS. A leaf below BUFx12 takes the
# next larger buffer; its wire keeps its extracted parasitics, so the next
# pass reads it again with the new buffer. A leaf still slow with a BUFx12
# is split in two (leaf_split.tcl): its wire, not its buffer, sets the
# slew. On run C5's finished layout, its three worst leaves had BUFx12 and
# kept 62.6 to 67.5 ps at TT, of which the wire added 27 to 34 ps at SS.
# A split leaf's nets have no extracted parasitics, so it is not read
# again.
source $::env(UARU_FLOW)/scripts/leaf_split.tcl
set clock_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set split_leaves {}
for {set pass 1} {$pass <= 3} {incr pass} {
  sta::worst_slack_cmd max
  set slow_leaves {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} {
      set driver [lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0]
      set name [get_full_name [$driver instance]]
      if {[dict exists $split_leaves $name]} {
        continue
      }
      if {![dict exists $slow_leaves $name] || $slew > [lindex [dict get $slow_leaves $name] 1]} {
        dict set slow_leaves $name [list $driver $slew]
      }
    }
  }
  if {![dict size $slow_leaves]} {
    break
  }
  dict for {name entry} $slow_leaves {
    lassign $entry driver slew
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    set wire [expr {$slew - [get_property $driver slew_max]}]
    set size [lsearch -exact $clock_sizes $master]
    if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
      set larger [lindex $clock_sizes [expr {$size + 1}]]
      $inst swapMaster [[ord::get_db] findMaster $larger]
      puts [format "ECO pass %d, clock leaf %s: %.1f ps at its sinks, %.1f ps of it from the wire; %s" \
              $pass $name $slew $wire $larger]
    } elseif {$size >= 0 && [set copy [::leaf_split $inst]] ne ""} {
      dict set split_leaves $name 1
      dict set split_leaves $copy 1
      puts [format "ECO pass %d, clock leaf %s: %.1f ps at its sinks, %.1f ps of it from the wire; split" \
              $pass $name $slew $wire]
    } else {
      dict set split_leaves $name 1
      puts [format "ECO pass %d, clock leaf %s: %.1f ps at its sinks, %s left as it is" \
              $pass $name $slew $master]
    }
  }
}
global_connect

# ============================================================================
# clk_bs insertion cap
# ============================================================================

# The tree stage balances the clk_bs leaves on placement estimates, with
# delay cells ahead of the earlier leaves' buffers (cts_balance.tcl). On
# the routed layout some leaves come out later than estimated: in run L2
# the weight tree of u_wt3 read 356.6 ps at SS against the 350 ps cap, 9 ps
# over its tree-stage figure, because its gate's 83 um output net was
# routed on M4 where the other gates' nets took M6. A leaf whose latest
# register reads more than UARU_ECO_BS_TARGET at the slow corner, on the
# extracted parasitics, loses delay cells from the leaf end of its chain
# until their delays cover the excess. Leaves without delay cells are
# listed and left. Hold and setup are repaired after this.
source $::env(UARU_FLOW)/scripts/cts_latency.tcl

# The shift mode's constraints define no clk_bs, and the cap is the
# functional mode's: the shift round skips this.
set bs_target [expr {double($::env(UARU_ECO_BS_TARGET))}]
sta::worst_slack_cmd max
set late_leaves {}
set bs_pins [expr {[llength [get_clocks -quiet clk_bs]] ? [all_registers -clock clk_bs -clock_pins] : {}}]
foreach pin $bs_pins {
  # all_registers -clock clk_bs also gives the divided clocks' registers,
  # which have no delay cells: only clk_bs's own arrival counts
  set edge [::cts_active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} {
    continue
  }
  set time [::cts_clock_arrival $pin $edge slow clk_bs]
  if {$time eq "" || $time <= $bs_target} {
    continue
  }
  set driver [lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0]
  set leaf [sta::sta_to_db_inst [$driver instance]]
  set name [$leaf getName]
  if {![dict exists $late_leaves $name] || $time > [lindex [dict get $late_leaves $name] 0]} {
    dict set late_leaves $name [list $time $edge]
  }
}

# Takes delay cells off the chain that feeds pin_name of inst, from the end
# next to inst, until their delays cover excess
proc ::eco_trim_delay {inst pin_name excess edge} {
  set removed_delay 0.0
  set cells {}
  while {$removed_delay < $excess} {
    set input [$inst findITerm $pin_name]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set feed [$input getNet]
    set cell [[$feed getFirstOutput] getInst]
    if {![regexp {_delay_[0-9]+_buf$} [$cell getName]] || [llength [$feed getITerms]] != 2} {
      break
    }
    set cell_in  [::cts_sta_pin [$cell findITerm A]]
    set cell_out [::cts_sta_pin [$cell findITerm Y]]
    set delay [expr {[::cts_clock_arrival $cell_out $edge slow]
                     - [::cts_clock_arrival $cell_in $edge slow]}]
    set upstream [[$cell findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    lappend cells "[$cell getName] [format %.1f $delay]"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $feed
    set removed_delay [expr {$removed_delay + $delay}]
  }
  return [list $cells $removed_delay]
}

# A late leaf without delay cells of its own takes them off the chain ahead
# of its tree's clock gate instead, which moves the whole gated tree. In
# run L4 a leaf of the write tree of u_wt3 read 364.5 ps at SS with none,
# 74 um from the tree buffer before it.
set trimmed 0
set gate_excess {}
set unbalanced {}
dict for {name entry} $late_leaves {
  lassign $entry time edge
  set leaf [$block findInst $name]
  set excess [expr {$time - $bs_target}]
  # A clock gate that drives an SRAM's clock pin is its own leaf
  set leaf_pin [expr {[$leaf findITerm A] ne "NULL" ? "A" : "CLK"}]
  lassign [::eco_trim_delay $leaf $leaf_pin $excess $edge] cells removed_delay
  incr trimmed [llength $cells]
  if {[llength $cells]} {
    puts [format "ECO clk_bs leaf %s: %.1f ps at SS, %.1f over; removed %s ps" $name $time $excess \
            [join $cells {, }]]
  }
  set excess [expr {$excess - $removed_delay}]
  if {$excess <= 0.0} {
    continue
  }
  set gate ""
  set stage [expr {$leaf_pin eq "A" ? $leaf : "NULL"}]
  for {set step 0} {$step < 8 && $stage ne "NULL"} {incr step} {
    set input [$stage findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      break
    }
    set stage [[[$input getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$stage getMaster] getName]]} {
      set gate [$stage getName]
      break
    }
  }
  puts [format "ECO clk_bs leaf %s: %.1f ps at SS, %.1f over with no delay cell left; %s" $name $time \
          $excess [expr {$gate eq "" ? "its feed is split" : "its clock gate $gate takes it"}]]
  if {$gate eq ""} {
    lappend unbalanced [list $leaf $leaf_pin]
  } elseif {![dict exists $gate_excess $gate] || $excess > [lindex [dict get $gate_excess $gate] 0]} {
    dict set gate_excess $gate [list $excess $edge]
  }
}
dict for {name entry} $gate_excess {
  lassign $entry excess edge
  set gate [$block findInst $name]
  lassign [::eco_trim_delay $gate CLK $excess $edge] cells removed_delay
  incr trimmed [llength $cells]
  puts [format "ECO clk_bs clock gate %s: %.1f over; %s" $name $excess \
          [expr {[llength $cells] ? "removed [join $cells {, }] ps" : "no delay cell ahead of it, its feed is split"}]]
  if {$removed_delay < $excess} {
    lappend unbalanced [list $gate CLK]
  }
}

# A late leaf or clock gate with no delay cell left ahead of it hangs at the
# far end of its tree buffer's wire. In run L11 the tree buffer
# clkbuf_3_6__f_clk_bs_tree drove seven loads within 31 um of it and three
# 80 to 125 um away, on M5 and M6: the clock gate of the SRAM of u_wt3,
# whose SRAM clock pin read 348.9 ps at SS against the 350 ps cap, the gate
# of u_wt2 and leaf 32, all with 120 to 137 ps of slew at their pins.
# That tree buffer is split (leaf_split.tcl), so that the far group's wire
# has a buffer of its own and sheds the near group's load; a buffer is
# split once. On L11's layout with placement parasitics, the split took
# the sinks behind the three far loads 9.7 to 10.7 ps earlier, and the
# near loads 2.2 ps.
set feed_splits 0
foreach entry $unbalanced {
  lassign $entry inst pin_name
  set input [$inst findITerm $pin_name]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
    puts "ECO clk_bs [$inst getName]: no driver on its $pin_name, left as it is"
    continue
  }
  set feed_buffer [[[$input getNet] getFirstOutput] getInst]
  set feed_name [$feed_buffer getName]
  if {![string match BUF* [[$feed_buffer getMaster] getName]] || [regexp {_delay_[0-9]+_buf$} $feed_name]
      || [string match *_split* $feed_name]} {
    puts "ECO clk_bs [$inst getName]: its feed $feed_name is no tree buffer or was split before, left as it is"
    continue
  }
  if {[dict exists $split_leaves $feed_name]} {
    puts "ECO clk_bs [$inst getName]: its feed $feed_name was split in this round"
    continue
  }
  set copy [::leaf_split $feed_buffer]
  dict set split_leaves $feed_name 1
  if {$copy eq ""} {
    puts "ECO clk_bs [$inst getName]: the sinks of its feed $feed_name make one group, left as it is"
    continue
  }
  dict set split_leaves $copy 1
  incr feed_splits
  puts "ECO clk_bs [$inst getName]: its feed $feed_name split, $copy added"
}
global_connect
if {[llength $bs_pins]} {
  puts "ECO clk_bs leaves over [format %.1f $bs_target] ps: [dict size $late_leaves], $trimmed delay cells removed, $feed_splits feeds split"
} else {
  puts "ECO clk_bs leaves: no clk_bs in this mode, none trimmed"
}

# ============================================================================
# clk_d4_out branch
# ============================================================================

# The tree builder hangs the clk_d4_out branch on the clk_d4 root buffer
# beside the register tree, and puts its top buffer next to the port. In
# run L4 the root buffer drove 152 um of wire to that buffer besides the
# 72 um to the register tree, and clk_d4_out read 443.9 ps and clk_d4
# 422.6 ps at SS against the 420 ps cap. The branch takes a root buffer of
# its own, beside the first, and its top buffer moves to the middle of the
# wire that feeds it.
set d4_root [$block findInst clk_d4_root_buf]
set branch_top "NULL"
if {$d4_root ne "NULL"} {
  set stage [[[[$block findBTerm clk_d4_out] getNet] getFirstOutput] getInst]
  for {set step 0} {$step < 8} {incr step} {
    set input [$stage findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      break
    }
    set feeder [[[$input getNet] getFirstOutput] getInst]
    if {[$feeder getName] eq [$d4_root getName]} {
      set branch_top $stage
      break
    }
    set stage $feeder
  }
}
if {$branch_top ne "NULL"} {
  set branch_root [odb::dbInst_create $block [$d4_root getMaster] clk_d4_out_root_buf]
  lassign [$d4_root getLocation] root_x root_y
  $branch_root setLocation $root_x $root_y
  $branch_root setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block clk_d4_out_root]
  $branch_net setSigType CLOCK
  [$branch_root findITerm A] connect [[$d4_root findITerm A] getNet]
  [$branch_root findITerm Y] connect $branch_net
  [$branch_top findITerm A] disconnect
  [$branch_top findITerm A] connect $branch_net
  set below [[[$branch_top findITerm Y] getNet] getITerms]
  set load_x $root_x
  set load_y $root_y
  foreach iterm $below {
    if {[$iterm getInst] ne $branch_top} {
      lassign [[$iterm getInst] getLocation] load_x load_y
    }
  }
  lassign [$branch_top getLocation] top_x top_y
  $branch_top setLocation [expr {($root_x + $load_x) / 2}] [expr {($root_y + $load_y) / 2}]
  puts [format "ECO clk_d4_out branch: root buffer %s added, top buffer %s moved from %.1f, %.1f to %.1f, %.1f um" \
          [$branch_root getName] [$branch_top getName] [expr {$top_x / 1000.0}] [expr {$top_y / 1000.0}] \
          [expr {($root_x + $load_x) / 2000.0}] [expr {($root_y + $load_y) / 2000.0}]]
  global_connect
} else {
  puts "ECO clk_d4_out branch: no branch on clk_d4_root_buf, left as it is"
}

# The port buffers that the flow puts on the outputs are hold buffers
# (HB3xp67), which suit data ports. On clk_d4_out the hold buffer is a
# delay in the forwarded clock: in run L5 it took the port's slew to
# 192 ps, and clk_d4_out read 432.4 ps at SS against its 420 ps cap with
# its branch already rebuilt. It takes a plain clock buffer, with the
# second of the branch's buffers beside it as its driver.
set port_buffer [[[$block findBTerm clk_d4_out] getNet] getFirstOutput]
if {$port_buffer ne "NULL" && [string match HB* [[[$port_buffer getInst] getMaster] getName]]} {
  set port_buffer [$port_buffer getInst]
  set old_master [[$port_buffer getMaster] getName]
  set new_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  if {$new_master eq "NULL"} {
    utl::error FLW 971 "eco.tcl: no BUFx4f_ASAP7_75t_SL for the clk_d4_out port buffer"
  }
  $port_buffer swapMaster $new_master
  puts "ECO clk_d4_out port buffer: [$port_buffer getName] from $old_master to [$new_master getName]"
} else {
  puts "ECO clk_d4_out port buffer: no hold buffer at the port, left as it is"
}

# ============================================================================
# Shortest paths of the APB outputs
# ============================================================================

# The chip times hold at the APB outputs with the margins of the
# integration notes, section Chip-level hold, which cover the spread
# between the longest clock-to-output path of each port and its shortest.
# After the first round's target of 0.35 ns (run L9) prdata[13] still
# needed 159.2 ps at TT and 135.5 ps at FF against 150 and 120 ps: its
# shortest path runs from u_apb.quick_data[13] through the read
# multiplexer's last gate, and the launching register sits on a pclk leaf
# 25 ps earlier than the state register. The round with UARU_ECO_APB_PAD
# set puts a hold cell (HB4xp67, about 37 ps at FF and 50 ps at TT) between
# the register that starts each port's shortest path at the fast corner
# and the pin that path enters next, so that no other path is delayed.
if {[string match *_func.sdc $::env(UARU_ECO_MODE_SDC)] && $::env(UARU_ECO_APB_PAD)} {
  set pad_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  if {$pad_master eq "NULL"} {
    utl::error FLW 972 "eco.tcl: no HB4xp67_ASAP7_75t_R for the APB output paths"
  }
  set padded {}
  foreach port [get_ports {prdata[*] pready pslverr}] {
    set port_name [get_full_name $port]
    set path [lindex [find_timing_paths -path_delay min -to $port -corner fast] 0]
    if {$path eq ""} {
      utl::error FLW 973 "eco.tcl: no shortest path to $port_name"
    }
    set points [get_property $path points]
    set early [get_property [lindex $points end] arrival]
    set load ""
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
      set pin [get_property [lindex $points $index] pin]
      if {[get_property $pin direction] eq "output"} {
        set load [get_property [lindex $points [expr {$index + 1}]] pin]
        break
      }
    }
    if {$load eq ""} {
      utl::error FLW 974 "eco.tcl: no register output on the shortest path to $port_name"
    }
    set load_name [get_full_name $load]
    if {[dict exists $padded $load_name]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $load]
    set feed [$iterm getNet]
    set pad_name "apb_pad_[expr {[dict size $padded] + 1}]"
    set pad_net [odb::dbNet_create $block ${pad_name}_net]
    set pad [odb::dbInst_create $block $pad_master $pad_name]
    $iterm disconnect
    $iterm connect $pad_net
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $pad_net
    lassign [[$iterm getInst] getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    dict set padded $load_name $port_name
    puts [format "ECO APB output %s: shortest path %.1f ps at the fast corner, %s put before %s" \
            $port_name $early $pad_name $load_name]
  }
  global_connect
}

# Hold repair with the hold buffers, then setup repair without them
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

# The APB outputs take the target of post_cts.tcl again, tighter, on the
# routed parasitics. In run L6 prdata[7] arrived 774.1 ps after pclk at SS
# through the core reset synchronizer's output (fanout 19, 212 ps slew)
# and an OR3, against 398.1 ps on its shortest path, and needed 315.3 ps of
# chip hold margin against the 220 ps stated. In run L7 a target of 0.55 ns
# left pslverr at 729.6 ps against 377.5 ps on its shortest path, a need
# of 294.6 ps, behind a BUFx2 with fanout 35 and an INVx1 on the
# synchronizer's output. In run L8 a target of 0.40 ns left prdata[27]
# needing 227.0 ps, since repair also sped up the port buffers that the
# shortest paths share. The target stays set for the rest of the round;
# sign-off and the views read the functional budget. Only the first
# functional round sets it (UARU_ECO_APB_TARGET = 1): in run L9 the second
# round's setup repair on the APB outputs stopped with RSZ-0074, unable to
# build the global route of the state register's net that the first round
# had resized.
if {[string match *_func.sdc $::env(UARU_ECO_MODE_SDC)] && $::env(UARU_ECO_APB_TARGET)} {
  set_output_delay {*}[at_mean_arrival pclk] -max 9350 [get_ports {prdata[*] pready pslverr}]
  puts "ECO APB outputs: setup target 0.35 ns after the pclk edge, less the clock uncertainty"
}
repair_timing_helper -setup

# Only new, resized and moved cells move in legalization. Run C6's first
# functional round locked every cell of an unchanged master and stopped with
# DPL-0033 on two split clock leaf buffers that had moved off the site grid.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ============================================================================
# Changed cells and wires
# ============================================================================

# Nets on the pins of new, moved, resized, removed and reconnected cells
set added 0
set moved 0
set reconnected 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      # A cell that stayed but whose pins changed nets (a pin swap, a
      # buffer put between it and its driver) has the old and new nets of
      # those pins routed again, or its old wire would reach the wrong pin.
      # Its other nets keep their wires. In run L7 a hold buffer on a clock
      # gate's enable, and a delay cell taken off ahead of a leaf, had the
      # gate's 80 um output net and the leaf's net routed again as well,
      # which put 15 ps on u_wt3's read tree at SS.
      set old_pairs [dict get $before_nets $name]
      set new_pairs [::eco_pin_nets $inst]
      if {$old_pairs ne $new_pairs} {
        incr reconnected
        set old_map [dict create {*}$old_pairs]
        set new_map [dict create {*}$new_pairs]
        foreach pin [lsort -unique [concat [dict keys $old_map] [dict keys $new_map]]] {
          set old_net [expr {[dict exists $old_map $pin] ? [dict get $old_map $pin] : ""}]
          set new_net [expr {[dict exists $new_map $pin] ? [dict get $new_map $pin] : ""}]
          if {$old_net ne $new_net} {
            foreach net_name [list $old_net $new_net] {
              if {$net_name ne ""} {
                dict set changed $net_name 1
              }
            }
          }
        }
      }
      continue
    }
    incr moved
    foreach {pin net_name} [dict get $before_nets $name] {
      dict set changed $net_name 1
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set changed [[$iterm getNet] getName] 1
    }
  }
}
set removed 0
dict for {name nets} $before_nets {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach {pin net_name} $nets {
      dict set changed $net_name 1
    }
  }
}

# Only the changed nets are routed again. Release 1.0's rounds routed every
# wire again, because rerouting the changed nets alone had stopped with
# DRT-1231 in runs C3 and C5; the pins then named are listed in
# UARU_ECO_ACCESS_PINS, and their nets are routed again too.
set rerouted 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
if {[info exists ::env(UARU_ECO_ACCESS_PINS)] && [file isfile $::env(UARU_ECO_ACCESS_PINS)]} {
  foreach line [split [read [open $::env(UARU_ECO_ACCESS_PINS)]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set split [string last "/" $line]
    set inst [$block findInst [string range $line 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $line [expr {$split + 1}] end]] eq "NULL"} {
      error "eco: no pin $line in the design"
    }
    set net [[$inst findITerm [string range $line [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      puts "ECO net [$net getName] routed again for pin $line"
    }
  }
}
puts "ECO cells: $added added, $moved moved or resized, $removed removed, $reconnected\
      reconnected in place (fillers left out); $rerouted nets to route again"
global_connect

# ============================================================================
# Routing
# ============================================================================

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Nets that the router changed besides those routed again, clock nets named
set neighbours 0
set clock_nets {}
dict for {name count} $before_wires {
  if {[dict exists $changed $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] count] != $count} {
    incr neighbours
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_nets $name
    }
  }
}
puts "ECO router: $neighbours unchanged nets rewired, [llength $clock_nets] of them clock nets\
      [lrange $clock_nets 0 19]"

estimate_parasitics -global_routing
::eco_report "after, changed nets on global-route estimates"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
