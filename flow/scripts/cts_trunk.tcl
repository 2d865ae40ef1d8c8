# ============================================================================
# cts_trunk.tcl
# clk_bs trunk, early divider tap and tree nets
# ============================================================================

source $::env(UARU_FLOW)/scripts/cts_latency.tcl
source $::env(UARU_FLOW)/scripts/scan_common.tcl

set block [ord::get_db_block]

# Clock wires are routed on M5 and above
set_wire_rc -clock -layer M5

proc ::cts_fail {message} {
  utl::error FLW 940 "cts_trunk.tcl: $message"
}

proc ::cts_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    ::cts_fail "no cell $name"
  }
  return $master
}

proc ::cts_net_of_pin {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    ::cts_fail "[get_full_name $pin] is not connected"
  }
  return $net
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM is clocked through its own clock gate. The tree builder would
# give the gates a macro tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off here and put beside a leaf
# of their register tree in post_cts.tcl.
set ::cts_sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [::cts_sta_inst $inst]] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      ::cts_fail "[get_full_name $pin] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    lappend ::cts_sram_gates [list [$gate getName] [$inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
if {[llength $::cts_sram_gates] != 6} {
  ::cts_fail "found [llength $::cts_sram_gates] SRAM clock gates, expected 6"
}
puts "SRAM clock gates taken off the tree: [llength $::cts_sram_gates]"

# ============================================================================
# Early tap
# ============================================================================

# The divider flops drive the sources of clk_d2 and clk_d4. Every register
# in the fan-in of their data pins (the divider's own reset chain) joins
# them on the early tap, and so does the clock gate in front of them. The
# scan scripts leave the same registers off the chains.
lassign [scan_early_tap] divider early

# A divider flop with only an inverted output (QN) drives its multiplexer
# through an inverter. It becomes DFFHQx4, whose true output drives the
# multiplexer directly, which takes the inverter off the divided clocks'
# path. The inverter is turned round to serve the divider's own next-state
# logic, which reads QN. The sign-off constraints then define clk_d2 and
# clk_d4 at a true output, with no inversion between register and leaves.
foreach name [dict keys $divider] {
  set inst [[ord::get_db_block] findInst $name]
  if {![string match DFFHQNx* [[$inst getMaster] getName]]} {
    continue
  }
  set qn_net [[$inst findITerm QN] getNet]
  set inverter ""
  set others {}
  foreach iterm [$qn_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$inverter eq "" && [string match INVx* [[[$iterm getInst] getMaster] getName]]} {
      set inverter [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }
  if {$inverter eq ""} {
    ::cts_fail "divider flop $name drives no inverter"
  }
  set q_net [[$inverter findITerm Y] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set data  [[$inst findITerm D] getNet]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [::cts_master DFFHQx4_ASAP7_75t_SL] $name]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm Q] connect $q_net
  if {[llength $others]} {
    [$inverter findITerm A] disconnect
    [$inverter findITerm Y] disconnect
    [$inverter findITerm A] connect $q_net
    [$inverter findITerm Y] connect $qn_net
  } else {
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $qn_net
  }
  dict set divider $name [sta::find_instance $name]
  dict set early $name [sta::find_instance $name]
  puts "Divider flop $name: DFFHQx4 with a true output, [llength $others] QN loads behind the inverter"
}

# The divider flops share one gated clock net
set gated_net ""
foreach inst [dict values $divider] {
  set net [::cts_net_of_pin [get_pins -of_objects $inst -filter "is_register_clock==1"]]
  if {$gated_net ne "" && $net ne $gated_net} {
    ::cts_fail "the divider flops are on different clock nets"
  }
  set gated_net $net
}
set driver [$gated_net getFirstOutput]
if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
  ::cts_fail "the divider clock net [$gated_net getName] is not driven by a clock gate"
}
set gate [$driver getInst]

# Every other early flop must sit on the clk_bs port net itself
set port_net [[$block findBTerm clk_bs] getNet]
set early_pins [list [$gate findITerm CLK]]
dict for {name inst} $early {
  if {[dict exists $divider $name]} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins -of_objects $inst -filter "is_register_clock==1"]]
  if {[$iterm getNet] ne $port_net} {
    ::cts_fail "early flop $name is clocked by [[$iterm getNet] getName], not clk_bs"
  }
  lappend early_pins $iterm
}
puts "Early tap: clock gate [$gate getName], [dict size $divider] divider flops,\
      [expr {[llength $early_pins] - 1}] reset flops"

# The cells from the divider outputs to the clock multiplexers, the
# multiplexers included, with case analysis cutting the test clock input
set path_cells {}
foreach name {clk_d2 clk_d4} {
  set source [lindex [[sta::find_clock $name] sources] 0]
  foreach cell [get_fanin -to $source -only_cells -flat -trace_arcs enabled] {
    if {![dict exists $early [get_full_name $cell]]} {
      lappend path_cells [sta::sta_to_db_inst $cell]
    }
  }
}

# The divider's next-state logic goes with them, being fed by early flops only
set divider_data {}
foreach inst [dict values $divider] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![regexp {/(CLK|SE|SI)$} [get_full_name $pin]]} {
      lappend divider_data $pin
    }
  }
}
foreach cell [get_fanin -to $divider_data -only_cells -flat -trace_arcs enabled] {
  if {[dict exists $early [get_full_name $cell]]} {
    continue
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set local 1
  foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
    if {[sta::Pin_is_top_level_port $start] || ![dict exists $early [get_full_name [$start instance]]]} {
      set local 0
    }
  }
  if {$local} {
    lappend path_cells [sta::sta_to_db_inst $cell]
  }
}
set path_cells [lsort -unique $path_cells]
puts "Divider path cells: [lmap inst $path_cells {$inst getName}]"

# ============================================================================
# Root location
# ============================================================================

# The root sits at the centre of the balanced clk_bs sinks, below the row
# of weight tables.
set sum_x 0.0
set sum_y 0.0
set balanced {}
set test_inputs {}
set bank_gates {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm in $early_pins} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend bank_gates [$iterm getInst]
    continue
  }
  if {[get_property [::cts_sta_pin $iterm] is_register_clock]} {
    lappend balanced $iterm
    lassign [::cts_pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  } else {
    lappend test_inputs $iterm
  }
}
set root_x [expr {round($sum_x / [llength $balanced])}]
set root_y [expr {round($sum_y / [llength $balanced])}]
set lowest_macro [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < $root_x \
        && [[$inst getBBox] xMax] > $root_x} {
    set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin])}]
  }
}
set root_y [expr {min($root_y, $lowest_macro - [ord::microns_to_dbu 4.0])}]
set ::cts_root [list $root_x $root_y]
puts "Clock root at [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] um,\
      [llength $balanced] balanced clk_bs sinks, [llength $test_inputs] test clock inputs"

# ============================================================================
# Trunk
# ============================================================================

# One buffer right at the pin and one every trunk step. The trunk cell is
# not in the tree builder's list, so that it does not take the trunk for a
# tree it has already built.
set trunk_cell   $::env(UARU_TRUNK_CELL)
set trunk_step   [ord::microns_to_dbu $::env(UARU_TRUNK_STEP)]
set pin_box      [[lindex [[$block findBTerm clk_bs] getBPins] 0] getBBox]
set pin_x        [expr {max([$pin_box xMax], [[$block getCoreArea] xMin])}]
set pin_y        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set length       [expr {hypot($root_x - $pin_x, $root_y - $pin_y)}]
set stages       [expr {int(ceil($length / $trunk_step))}]

proc ::cts_buffer {cell name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [::cts_master $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc ::cts_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set ::cts_trunk_nets {}
set drive $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set x [expr {round($pin_x + $fraction * ($root_x - $pin_x))}]
  set y [expr {round($pin_y + $fraction * ($root_y - $pin_y))}]
  set net [::cts_net clk_bs_trunk_$stage]
  foreach iterm [$drive getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  ::cts_buffer $trunk_cell clk_bs_trunk_${stage}_buf $x $y $drive $net
  lappend ::cts_trunk_nets clk_bs_trunk_$stage
  set drive $net
}

# The trunk ends at the root in the clock gate and two buffers: one for
# the divider's reset flops and the test clock inputs, one at the head of
# the balanced tree. The gate takes the trunk end itself, which saves a
# buffer on the divided clocks' path.
set root_net [::cts_net clk_bs_root]
foreach iterm [concat [lrange $early_pins 1 end] $test_inputs] {
  $iterm disconnect
  $iterm connect $root_net
}
::cts_buffer $trunk_cell clk_bs_root_buf $root_x $root_y $drive $root_net

# Falling-edge registers (the tables' write data, mostly) get a tree of
# their own. A falling edge crosses the buffers about 30 ps slower than a
# rising one, so on a shared tree they made its latest sinks (run C4).
set rising {}
set falling {}
foreach iterm $balanced {
  if {[regexp {^(SDFL|DFFL)} [[[$iterm getInst] getMaster] getName]]} {
    lappend falling $iterm
  } else {
    lappend rising $iterm
  }
}
foreach {name sinks} [list clk_bs_tree $rising clk_bs_fall_tree $falling] {
  set tree_net [::cts_net $name]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tree_net
  }
  ::cts_buffer $trunk_cell ${name}_buf $root_x $root_y $drive $tree_net
}
puts "clk_bs tree: [llength $rising] rising-edge sinks, [llength $falling] falling-edge sinks"
lappend ::cts_trunk_nets clk_bs_root clk_bs_tree clk_bs_fall_tree

# Register banks that load only on an enable sit behind clock gates, which
# stand at the root beside the tree heads. Each gate drives a tree of its
# own, balanced with the clk_bs tree of its edge in cts_balance.tcl. The
# tree builder moves each gate to the centre of its bank, and its clock
# net repair then buffered the trunk end out to the banks, which made
# every sink later (trial T1). The gates' clock pins are therefore taken
# off the trunk here and joined to it in post_cts.tcl.
set ::cts_gated_trees [dict create]
set ::cts_bank_gates {}
foreach bank_gate $bank_gates {
  [$bank_gate findITerm CLK] disconnect
  lappend ::cts_bank_gates [$bank_gate getName]
  set output [[$bank_gate findITerm GCLK] getNet]
  set edges {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![get_property [::cts_sta_pin $iterm] is_register_clock]} {
      ::cts_fail "clock gate [$bank_gate getName] drives [[$iterm getInst] getName], which is not a register"
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^D[HL]Lx} $master]} {
      continue
    }
    lappend edges [expr {[regexp {^(SDFL|DFFL)} $master] ? "clk_bs_fall" : "clk_bs"}]
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    ::cts_fail "clock gate [$bank_gate getName] drives registers of both edges"
  }
  $output setSigType CLOCK
  $bank_gate swapMaster [::cts_master $::env(UARU_GATE_CELL)]
  $bank_gate setLocation $root_x $root_y
  $bank_gate setPlacementStatus PLACED
  dict set ::cts_gated_trees [$output getName] [lindex $edges 0]
  puts "Gated tree [$output getName]: [expr {[llength [$output getITerms]] - 1}] sinks, [lindex $edges 0] edge"
}

# ============================================================================
# Divider at the root
# ============================================================================

# The gate, the divider with its reset chain and the path to the clock
# multiplexers move to the root, so that the divided trees start from the
# centre. The gate, the divider flops and the path take SLVT cells, and the
# multiplexers a stronger one, to keep the divided clocks within their cap.
proc ::cts_slvt {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} name
  $inst swapMaster [::cts_master $name]
}

set movers [concat [list $gate] $path_cells]
dict for {name inst} $early {
  lappend movers [sta::sta_to_db_inst $inst]
}
foreach inst $movers {
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
}
::cts_slvt $gate
foreach inst [concat $path_cells [lmap inst [dict values $divider] {sta::sta_to_db_inst $inst}]] {
  ::cts_slvt $inst
}

# Other loads of the divider outputs, such as the next scan flop, hang on
# a buffer beside the divider, so that the divided clocks see only the
# local path.
set local_insts $movers
foreach inst [dict values $divider] {
  set inst [sta::sta_to_db_inst $inst]
  set output [[$inst getFirstOutput] getNet]
  set far {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ni $local_insts} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set net [::cts_net [$output getName]_far]
  $net setSigType SIGNAL
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  ::cts_buffer BUFx2_ASAP7_75t_L [$inst getName]_far_buf $root_x $root_y $output $net
}

# ============================================================================
# Tree nets
# ============================================================================

# Each divided clock leaves its multiplexer through a root buffer beside
# it. clk_d4_out leaves through its own buffer, which the clk_d4 tree
# treats as a sink. The capture buffers' falling-edge write-data registers
# on clk_d4 get a tree of their own, as on clk_bs.
set tree_nets [concat [list clk_bs_tree clk_bs_fall_tree] [dict keys $::cts_gated_trees]]
foreach name {clk_d2 clk_d4} {
  set source [lindex [[sta::find_clock $name] sources] 0]
  set mux [sta::sta_to_db_inst [$source instance]]
  $mux swapMaster [::cts_master $::env(UARU_MUX_CELL)]
  set mux_net [::cts_net_of_pin $source]
  set rising {}
  set falling {}
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(SDFL|DFFL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend falling $iterm
    } else {
      lappend rising $iterm
    }
  }
  if {[llength $falling] < $::env(UARU_CTS_CLUSTER_SIZE)} {
    set rising [concat $rising $falling]
    set falling {}
  }
  foreach {tree sinks} [list ${name}_tree $rising ${name}_fall_tree $falling] {
    if {![llength $sinks]} {
      continue
    }
    set tree_net [::cts_net $tree]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $tree_net
    }
    ::cts_buffer $::env(UARU_DIVIDED_ROOT) [string map {_tree _root_buf} $tree] \
      $root_x $root_y $mux_net $tree_net
    lappend tree_nets $tree
  }
  puts "$name tree: [llength $rising] rising-edge sinks, [llength $falling] falling-edge sinks"
}

# pclk takes a buffer at its pin, then passes its test multiplexer
set pclk_port_net [[$block findBTerm pclk] getNet]
set loads [$pclk_port_net getITerms]
if {[llength $loads] != 1 || [get_property [::cts_sta_pin [lindex $loads 0]] is_register_clock]} {
  ::cts_fail "pclk does not enter a single test multiplexer"
}
set mux [[lindex $loads 0] getInst]
set pclk_net [::cts_net pclk_pin]
[lindex $loads 0] disconnect
[lindex $loads 0] connect $pclk_net
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
::cts_buffer $trunk_cell pclk_pin_buf [$pin_box xMin] \
  [expr {[$pin_box yMin] - [ord::microns_to_dbu 2.0]}] $pclk_port_net $pclk_net
lappend tree_nets [[[$mux getFirstOutput] getNet] getName]
global_connect
puts "Tree nets: $tree_nets"

set ::env(CTS_ARGS) [list \
  -sink_clustering_enable \
  -sink_clustering_size $::env(UARU_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(UARU_CTS_CLUSTER_DIAM) \
  -repair_clock_nets \
  -apply_ndr none \
  -buf_list $::env(UARU_CTS_BUFFERS) \
  -root_buf [lindex $::env(UARU_CTS_BUFFERS) end] \
  -clk_nets $tree_nets]
if {[info exists ::env(UARU_CTS_EXTRA_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(UARU_CTS_EXTRA_ARGS)
}
