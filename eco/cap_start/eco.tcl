# ============================================================================
# eco.tcl
# Capture start ECO on the finished release 1.0 database
# ============================================================================

# Run through ORFS ('make cap-start-layout') in the layout variant cap_start,
# on a copy of release 1.0's finished database (6_eco_in.odb). The logic
# edits come from cone_diff.py (edits.tcl). New cells go into filler space
# near their pins, every start cell stays where it is, and only the nets
# whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_mode.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)

set spef $::env(UARU_ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
puts "ECO before, worst slack over both corners:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Logic edits
# ============================================================================

global_route -start_incremental

proc eco_make_cell {name master} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 981 "eco.tcl: cannot make $name of $master"
  }
}

proc eco_make_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_pin {cell pin} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "eco.tcl: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 983 "eco.tcl: no pin $cell/$pin"
  }
  return $iterm
}

proc eco_connect {cell pin net} {
  set target [[ord::get_db_block] findNet $net]
  if {$target eq "NULL"} {
    utl::error FLW 984 "eco.tcl: no net $net"
  }
  [eco_pin $cell $pin] connect $target
}

proc eco_disconnect {cell pin} {
  [eco_pin $cell $pin] disconnect
}

# A removed cell's sites are filled again, so that no row has a gap
proc eco_remove_cell {cell} {
  set inst [[ord::get_db_block] findInst $cell]
  lassign [$inst getLocation] x y
  lappend ::eco_holes [list $x $y [[$inst getMaster] getWidth] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
set ::eco_holes {}

proc eco_remove_net {net} {
  odb::dbNet_destroy [[ord::get_db_block] findNet $net]
}

source $results/edits.tcl
global_connect

# ============================================================================
# Scan twins of new registers
# ============================================================================

# Each new plain register takes its scan twin, as release 1.0's scan_swap.tcl
# gives every register off the early tap, before it is placed (the twin is
# wider). It joins a chain once placed (eco_scan_join below).
source $::env(UARU_ECO_SCAN_COMMON)
set scan_new {}
foreach name [split [string trim [read [open $results/new_cells.txt]]] "\n"] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set twin [scan_twin $master]
  if {$twin eq {}} {
    continue
  }
  lassign $twin twin_master has_q
  if {$has_q} {
    utl::error FLW 987 "eco.tcl: new register $name ($master) has a Q output, which needs an inverter after its twin"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[scan_iterm $inst $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [scan_find_master $twin_master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [scan_iterm $flop $pin] connect $net
    }
  }
  lappend scan_new $name
  puts "ECO scan twin $name: $master -> $twin_master"
}

# ============================================================================
# Placement in filler space
# ============================================================================

# Each new cell goes to the nearest filler boundary, in any row, from which
# filler and decap cells alone cover its width, counted from the mean of
# its pins' cells. Only the fillers under the cell are removed, and the gap
# that the last of them leaves is filled with one-site fillers, so no other
# cell moves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
set fillers {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
  }
}
dict for {y list} $fillers {
  dict set fillers $y [lsort -integer -index 0 $list]
}

proc eco_target {inst} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [$cell getLocation] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 985 "eco.tcl: [$inst getName] has no placed neighbour"
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set fill_count 0
set filler_master [$db findMaster $::env(UARU_ECO_FILLER)]
foreach hole $::eco_holes {
  lassign $hole hx hy hwidth horient
  for {set fx $hx} {$fx < $hx + $hwidth} {incr fx $site_width} {
    set fill_name "eco_cap_start_fill_$fill_count"
    incr fill_count
    set fill [odb::dbInst_create $block $filler_master $fill_name]
    $fill setOrient $horient
    $fill setLocation $fx $hy
    $fill setPlacementStatus PLACED
    dict lappend fillers $hy [list $fx [expr {$fx + $site_width}] $fill_name]
  }
}
dict for {y list} $fillers {
  dict set fillers $y [lsort -integer -index 0 $list]
}
puts "ECO sites of [llength $::eco_holes] removed cells filled"
set removed_fillers {}
proc eco_place {name} {
  global fillers row_orient site_width fill_count filler_master removed_fillers
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  lassign [eco_target $inst] tx ty

  # Nearest filler boundary with filler cover for the cell's width
  set best {}
  set best_distance -1
  dict for {y list} $fillers {
    set dy [expr {abs($y - $ty)}]
    if {$best_distance >= 0 && $dy >= $best_distance} {
      continue
    }
    set count [llength $list]
    for {set i 0} {$i < $count} {incr i} {
      set x [lindex $list $i 0]
      set distance [expr {abs($x - $tx) + $dy}]
      if {$best_distance >= 0 && $distance >= $best_distance} {
        continue
      }
      set end [lindex $list $i 1]
      set j $i
      while {$end < $x + $width && $j + 1 < $count && [lindex $list [expr {$j + 1}] 0] == $end} {
        incr j
        set end [lindex $list $j 1]
      }
      if {$end >= $x + $width} {
        set best_distance $distance
        set best [list $y $x $end [lrange $list $i $j]]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 986 "eco.tcl: no filler space for $name"
  }
  lassign $best y x end covered

  # The fillers under the cell out, the cell in, the gap filled again
  set names {}
  foreach entry $covered {
    set filler [lindex $entry 2]
    odb::dbInst_destroy [$block findInst $filler]
    lappend removed_fillers $filler
    lappend names $filler
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set kept {}
  foreach entry [dict get $fillers $y] {
    if {[lsearch -exact $names [lindex $entry 2]] < 0} {
      lappend kept $entry
    }
  }
  for {set fx [expr {$x + $width}]} {$fx < $end} {incr fx $site_width} {
    set fill_name "eco_cap_start_fill_$fill_count"
    incr fill_count
    set fill [odb::dbInst_create $block $filler_master $fill_name]
    $fill setOrient [dict get $row_orient $y]
    $fill setLocation $fx $y
    $fill setPlacementStatus PLACED
    lappend kept [list $fx [expr {$fx + $site_width}] $fill_name]
  }
  dict set fillers $y [lsort -integer -index 0 $kept]
  puts [format "ECO place %s (%s) at %.3f %.3f, %.1f um from its target, %d fillers out" $name \
          [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
          [expr {$best_distance / 1000.0}] [llength $names]]
}

set new_cells [split [string trim [read [open $results/new_cells.txt]]] "\n"]
foreach name $new_cells {
  eco_place $name
}

# A start net that now reaches a new cell more than 20 um from its driver
# gets a BUFx4 beside the driver for its new loads, so that the longer wire
# keeps the slew limit.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set buffer_count 0
set branches {}
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $new_cells [[$driver getInst] getName]] >= 0} {
      continue
    }
    dict lappend branches [$net getName] $iterm
  }
}
dict for {net_name loads} $branches {
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] dx dy
  set far {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > 20000} {
      lappend far $iterm
    }
  }
  if {$far eq {}} {
    continue
  }
  set buffer_name "eco_cap_start_buffer_$buffer_count"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set branch [odb::dbNet_create $block "eco_cap_start_branch_$buffer_count"]
  incr buffer_count
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend new_cells $buffer_name
  set out [open $results/touched_nets.txt a]
  puts $out [$branch getName]
  close $out
  puts "ECO buffer $buffer_name on $net_name for [llength $far] new loads"
  global_connect
  eco_place $buffer_name
}
set out [open $results/new_cells.txt w]
puts $out [join $new_cells "\n"]
close $out
global_connect
check_placement -verbose

# ============================================================================
# Scan chain links of new registers
# ============================================================================

# A placed new scan register goes between two neighbours A and B of a chain
# in its own clock domain and shift edge, at the link A -> B that its
# detour lengthens least: B's SI net now ends on the new SI, and the new QN
# net reaches B's SI. SE comes from B's SE net. The chain file of this
# layout is written again with the new flop in its place.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {first second} {
  lassign [eco_center $first] x1 y1
  lassign [eco_center $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Chain file as lines of fields, the instance names kept as written
set chains_path $results/scan_chains.txt
set chain_lines {}
foreach line [split [string trimright [read [open $chains_path]] "\n"] "\n"] {
  lappend chain_lines $line
}

foreach name $scan_new {
  set flop [$block findInst $name]
  lassign [scan_clock_domain $flop] key falling
  set edge [expr {$falling ? "fall" : "rise"}]
  set best {}
  set best_cost -1
  set count [llength $chain_lines]
  for {set i 0} {$i + 1 < $count} {incr i} {
    set first [regexp -all -inline {\S+} [lindex $chain_lines $i]]
    set second [regexp -all -inline {\S+} [lindex $chain_lines [expr {$i + 1}]]]
    if {[lindex $first 0] ne "flop" || [lindex $second 0] ne "flop"} {
      continue
    }
    if {[lindex $first 3] ne $edge || [lindex $second 3] ne $edge ||
        [lindex $first 4] ne $key || [lindex $second 4] ne $key} {
      continue
    }
    set a [$block findInst [lindex $first 1]]
    set b [$block findInst [lindex $second 1]]
    if {$a eq "NULL" || $b eq "NULL"} {
      utl::error FLW 988 "eco.tcl: chain file names [lindex $first 1] or [lindex $second 1], which the database lacks"
    }
    set cost [expr {[eco_distance $a $flop] + [eco_distance $flop $b] - [eco_distance $a $b]}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best [list $i $a $b]
    }
  }
  if {$best eq {}} {
    utl::error FLW 989 "eco.tcl: no chain link in domain $key ($edge) for $name"
  }
  lassign $best index a b

  # The link: A's shift path now ends on the new SI, the new QN feeds B
  set b_si [scan_iterm $b SI]
  set link [$b_si getNet]
  set qn [[scan_iterm $flop QN] getNet]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block ${name}_scan_qn]
    [scan_iterm $flop QN] connect $qn
  }
  set se [[scan_iterm $b SE] getNet]
  $b_si disconnect
  [scan_iterm $flop SI] connect $link
  $b_si connect $qn
  [scan_iterm $flop SE] connect $se
  set out [open $results/touched_nets.txt a]
  puts $out [join [list [$link getName] [$qn getName] [$se getName]] "\n"]
  close $out
  puts [format "ECO scan join %s between %s and %s (%s %s), %.1f um more chain wire" $name \
          [$a getName] [$b getName] $key $edge [expr {$best_cost / 1000.0}]]

  # The chain file: the flop after A, its chain one longer
  set chain_lines [linsert $chain_lines [expr {$index + 1}] \
                     "  flop $name [[$flop getMaster] getName] $edge $key -"]
  for {set h $index} {$h >= 0} {incr h -1} {
    if {[string match "chain *" [lindex $chain_lines $h]]} {
      break
    }
  }
  set header [lindex $chain_lines $h]
  if {![regexp {^(chain .* flops )(\d+)( lockups \d+ invert )([01])( .*)$} $header -> head flops middle invert tail]} {
    utl::error FLW 990 "eco.tcl: unreadable chain header: $header"
  }
  incr flops
  lset chain_lines $h "$head$flops$middle[expr {$flops % 2}]$tail"
}
if {$scan_new ne {}} {
  set out [open $chains_path w]
  puts $out "# scan_chains.txt, written by flow/scripts/scan_stitch.tcl; [llength $scan_new] ECO register(s) joined by eco/cap_start/eco.tcl"
  puts $out [join [lrange $chain_lines 1 end] "\n"]
  close $out
}

set out [open $results/removed_fillers.txt w]
puts $out [join $removed_fillers "\n"]
close $out

# ============================================================================
# Routing of the changed nets
# ============================================================================

set rerouted 0
foreach name [split [string trim [read [open $results/touched_nets.txt]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
# Nets of the pins that the router named in DRT-1231
set access_file $::env(UARU_ECO_ACCESS_PINS)
foreach line [split [read [open $access_file]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set split [string last "/" $line]
  set iterm [eco_pin [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 1}] end]]
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
    puts "ECO net [$net getName] routed again for pin $line"
  }
}
puts "ECO nets to route again: $rerouted"

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_cap_start.rpt
# A trial may stop here, to judge placement and global routing first
if {[info exists ::env(UARU_ECO_STOP)] && $::env(UARU_ECO_STOP) eq "global_route"} {
  orfs_write_db $results/6_0_global_route.odb
  exit
}

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $::env(REPORTS_DIR)/cap_start_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
global_connect

estimate_parasitics -global_routing
puts "ECO after, changed nets on global-route estimates:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $results/6_1_fill.odb
file copy -force $results/6_eco_in.sdc $results/6_1_fill.sdc
