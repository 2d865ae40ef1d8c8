# ============================================================================
# scan_stitch.tcl
# Orders and connects the scan chains after global placement
# ============================================================================

source [file join [file dirname [info script]] scan_common.tcl]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Index along a Hilbert curve on a 1024 x 1024 grid
proc scan_hilbert {x y} {
  set n 1024
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_net_of {iterm block name} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Instance or port that drives D, looking through buffers and inverters
proc scan_data_source {inst} {
  set net [[scan_iterm $inst D] getNet]
  for {set hops 0} {$hops < 16} {incr hops} {
    if {$net eq "NULL" || $net eq ""} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return port:[$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return {}
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return inst:[$source getName]
    }
    set net [[scan_iterm $source A] getNet]
  }
  return {}
}

# Removes a tie or a buffer tree that drove a port, once nothing else reads it
proc scan_drop_driver {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  $iterm disconnect
  if {![regexp {^(BUF|TIE|HB)} $master]} {
    return
  }
  set out [scan_output_iterm $inst]
  if {$out ne {} && [$out getNet] ne "NULL"} {
    return
  }
  set up {}
  if {[regexp {^(BUF|HB)} $master]} {
    set up [[scan_iterm $inst A] getNet]
  }
  odb::dbInst_destroy $inst
  if {$up ne {} && $up ne "NULL" && [llength [$up getBTerms]] == 0} {
    set driver [$up getFirstOutput]
    set loads [expr {[llength [$up getITerms]] - ($driver ne "NULL")}]
    if {$loads == 0} {
      if {$driver ne "NULL"} {
        scan_drop_driver $driver
      }
      odb::dbNet_destroy $up
    }
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
array unset ::scan_clock_memo
set micron [$block getDbUnitsPerMicron]

# Ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan_stitch: no scan_in ports"
}
for {set c 0} {$c < $chain_count} {incr c} {
  if {[$block findBTerm "scan_out\[$c\]"] eq "NULL"} {
    error "scan_stitch: scan_out\[$c\] is missing"
  }
}
set tie [$block findInst $::scan_tie_name]
if {$tie eq "NULL"} {
  error "scan_stitch: $::scan_tie_name is missing, so the flops were not swapped or are stitched already"
}
set tie_net [$block findNet $::scan_tie_name]

# Flops and their clocks
set flops {}
set plain {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_is_scan_flop $master]} {
    if {![$inst isPlaced]} {
      incr unplaced
    }
    lappend flops $inst
  } elseif {[regexp {^DFF} $master]} {
    lappend plain [$inst getName]
  }
}
if {$unplaced > 0} {
  error "scan_stitch: $unplaced scan flops are not placed yet"
}
if {[llength $flops] < $chain_count} {
  error "scan_stitch: [llength $flops] scan flops for $chain_count chains"
}

# Early tap: exactly its registers stay plain and off the chains
lassign [scan_early_tap_names] dividers early
set stray {}
foreach name $plain {
  if {$name ni $early} {
    lappend stray $name
  }
}
set scanned {}
foreach name $early {
  if {$name ni $plain} {
    lappend scanned $name
  }
}
if {[llength $stray] > 0} {
  error "scan_stitch: [llength $stray] plain flops are off the early tap: [lrange $stray 0 9]"
}
if {[llength $scanned] > 0} {
  error "scan_stitch: early tap registers are not plain flops: [lrange $scanned 0 9]"
}
set divider_nets [lmap name $dividers {[[scan_iterm [$block findInst $name] CLK] getNet] getName}]
foreach inst $flops {
  if {[[[scan_iterm $inst CLK] getNet] getName] in $divider_nets} {
    error "scan_stitch: scan flop [$inst getName] shares the divider's clock"
  }
}

# Clock domain and shift edge
foreach inst $flops {
  lassign [scan_clock_domain $inst] key falling
  set domain([$inst getName]) $key
  set fall([$inst getName]) $falling
}

# Domain names from the SDC where a generated clock starts at a divider flop
set labels [dict create]
foreach {name key} [array get domain] {
  if {[regexp {^port:(.*)$} $key -> port]} {
    dict set labels $key $port
  }
}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    continue
  }
  set pin [sta::sta_to_db_pin [lindex $sources 0]]
  if {[string match *dbBTerm* $pin]} {
    dict set labels port:[$pin getName] [get_name $clock]
  } elseif {[string match *dbITerm* $pin] && [$pin getNet] ne "NULL"} {
    set roots {}
    foreach pair [scan_trace_clock [$pin getNet]] {
      if {[string match flop:* [lindex $pair 0]]} {
        lappend roots [string range [lindex $pair 0] 5 end]
      }
    }
    if {[llength $roots] > 0} {
      dict set labels gen:[join [lsort -unique $roots] +] [get_name $clock]
    }
  }
}

# Clock family: the port that a domain's clock comes from in functional mode
foreach inst $flops {
  set name [$inst getName]
  set key $domain($name)
  if {[regexp {^gen:([^+]*)} $key -> generator]} {
    if {![info exists generator_family($generator)]} {
      set generator_family($generator) [lindex [scan_clock_domain [$block findInst $generator]] 0]
    }
    set key $generator_family($generator)
  }
  set family($name) $key
}

# Synchronizer first stages: by name inside a wrapper, or by data from
# another clock family or an async port
set first_stage [dict create]
foreach inst $flops {
  set name [$inst getName]
  set source [scan_data_source $inst]
  set first [expr {[scan_matches $name $::scan_sync_patterns]
                   && [scan_matches $name $::scan_sync_first_patterns]}]
  if {[string match port:* $source] && [string range $source 5 end] in $::scan_async_ports} {
    set first 1
  }
  if {[string match inst:* $source]} {
    set from [string range $source 5 end]
    if {[info exists family($from)] && $family($from) ne $family($name)} {
      set first 1
    }
  }
  if {$first} {
    dict set first_stage $name 1
  }
}

# Groups by edge and domain, each in Hilbert order
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set groups [dict create]
foreach inst $flops {
  set name [$inst getName]
  lassign [scan_center $inst] x y
  set gx [expr {min(1023, max(0, int(1024.0 * ($x - [$core xMin]) / $span)))}]
  set gy [expr {min(1023, max(0, int(1024.0 * ($y - [$core yMin]) / $span)))}]
  dict lappend groups [list $fall($name) $domain($name)] [list [scan_hilbert $gx $gy] $inst]
}

# Falling groups first, largest first, and the rising part opens with the
# last falling domain
set order {}
foreach edge {1 0} {
  set keys {}
  dict for {group members} $groups {
    if {[lindex $group 0] == $edge} {
      lappend keys [list [llength $members] [lindex $group 1]]
    }
  }
  set keys [lsort -integer -decreasing -index 0 $keys]
  if {$edge == 0 && [llength $order] > 0} {
    set last [lindex $order end 1]
    set hit [lsearch -exact -index 1 $keys $last]
    if {$hit > 0} {
      set keys [linsert [lreplace $keys $hit $hit] 0 [lindex $keys $hit]]
    }
  }
  foreach key $keys {
    lappend order [list $edge [lindex $key 1]]
  }
}
set sequence {}
foreach group $order {
  foreach member [lsort -integer -index 0 [dict get $groups $group]] {
    lappend sequence [lindex $member 1]
  }
}

# Balanced cut
set total [llength $sequence]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {$base + ($c < $extra)}]
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}

# No synchronizer first stage ends a run of one clock domain: at a chain's
# end it would feed the scan_out gate, before a lockup latch the latch.
# Either load breaks the rule that a first stage feeds one flop of its own
# clock. Such a stage swaps places with the nearest earlier flop of its run
# that is not a first stage.
set moved 0
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set last [expr {[llength $chain] - 1}]
  for {set k 0} {$k <= $last} {incr k} {
    set tail [[lindex $chain $k] getName]
    if {$k < $last && $domain([[lindex $chain [expr {$k + 1}]] getName]) eq $domain($tail)} {
      continue
    }
    if {![dict exists $first_stage $tail]} {
      continue
    }
    set swap -1
    for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
      set name [[lindex $chain $j] getName]
      if {$domain($name) ne $domain($tail) || $fall($name) != $fall($tail)} {
        break
      }
      if {![dict exists $first_stage $name]} {
        set swap $j
        break
      }
    }
    if {$swap < 0} {
      error "scan_stitch: chain $c has a run of $domain($tail) that can only end on the synchronizer stage $tail"
    }
    set other [lindex $chain $swap]
    lset chain $swap [lindex $chain $k]
    lset chain $k $other
    incr moved
  }
  lset chains $c $chain
}

# Ports to chains by position along the south edge
set heads {}
for {set c 0} {$c < $chain_count} {incr c} {
  lappend heads [list $c [lindex [scan_center [lindex $chains $c 0]] 0]]
}
set pins {}
set pins_placed 1
for {set c 0} {$c < $chain_count} {incr c} {
  set bterm [$block findBTerm "scan_in\[$c\]"]
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    set pins_placed 0
  }
  lappend pins [list $c [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {$pins_placed} {
  set heads [lsort -integer -index 1 $heads]
  set pins [lsort -integer -index 1 $pins]
}
set port_of [dict create]
foreach head $heads pin $pins {
  dict set port_of [lindex $head 0] [lindex $pin 0]
}

# Connect
set latch_low [scan_find_master DLLx1_ASAP7_75t_$::scan_cell_vt]
set latch_high [scan_find_master DHLx1_ASAP7_75t_$::scan_cell_vt]
set gate_master [scan_find_master AND2x4_ASAP7_75t_$::scan_cell_vt]
set mode_net [scan_port_net $block $::scan_mode_port]
set records {}
set total_wire 0
set total_lockups 0
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set port [dict get $port_of $c]
  set in_bterm [$block findBTerm "scan_in\[$port\]"]
  set out_bterm [$block findBTerm "scan_out\[$port\]"]
  set net [scan_port_net $block "scan_in\[$port\]"]
  set lines {}
  set lockups 0
  set domains {}
  set falls 0
  set wire 0
  set prev {}
  set box [$in_bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]

  foreach inst $chain {
    set name [$inst getName]
    lassign [scan_center $inst] x y
    if {$prev ne {} && $domain($name) ne $domain([$prev getName])} {
      # Lockup latch on the clock of the flop before it
      set prev_name [$prev getName]
      set master [expr {$fall($prev_name) && $fall($name) ? $latch_high : $latch_low}]
      if {!$fall($prev_name) && $fall($name)} {
        error "scan_stitch: chain $c has a falling-edge flop after a rising-edge one"
      }
      set latch_name scan_lockup_${port}_$lockups
      set latch [odb::dbInst_create $block $master $latch_name]
      lassign [$prev getOrigin] ox oy
      $latch setOrigin $ox $oy
      $latch setPlacementStatus PLACED
      [scan_iterm $latch CLK] connect [[scan_iterm $prev CLK] getNet]
      [scan_iterm $latch D] connect $net
      set net [odb::dbNet_create $block ${latch_name}_q]
      [scan_iterm $latch Q] connect $net
      lappend lines [list lockup $latch_name [$master getName] $domain($prev_name)]
      incr lockups
    }
    set si [scan_iterm $inst SI]
    $si disconnect
    $si connect $net
    set net [scan_net_of [scan_iterm $inst QN] $block ${name}_scan_qn]
    incr wire [expr {abs($x - $px) + abs($y - $py)}]
    lassign [list $x $y] px py
    if {[lsearch -exact $domains $domain($name)] < 0} {
      lappend domains $domain($name)
    }
    incr falls $fall($name)
    lappend lines [list flop $name [[$inst getMaster] getName] \
                     [expr {$fall($name) ? "fall" : "rise"}] $domain($name) \
                     [expr {[dict exists $first_stage $name] ? "sync_first" : "-"}]]
    set prev $inst
  }

  # scan_out: the RTL tie goes. A gate at the pin passes the chain while
  # test_mode is 1 and holds the port low in functional mode, because the
  # tail flop may have no reset and would leave the port unknown.
  set out_net [$out_bterm getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$port\]"]
    $out_bterm connect $out_net
  }
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL"} {
    scan_drop_driver $driver
  }
  if {[llength [$out_net getITerms]] > 0} {
    error "scan_stitch: scan_out\[$port\] has other loads"
  }
  set gate_name scan_out_gate_$port
  set gate [odb::dbInst_create $block $gate_master $gate_name]
  set box [$out_bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$pins_placed} {
    set gx [expr {min(max($pin_x - [$gate_master getWidth] / 2, [$core xMin]),
                      [$core xMax] - [$gate_master getWidth])}]
    $gate setOrigin $gx [$core yMin]
  } else {
    $gate setOrigin {*}[[lindex $chain end] getOrigin]
  }
  $gate setPlacementStatus PLACED
  [scan_iterm $gate A] connect $net
  [scan_iterm $gate B] connect $mode_net
  [scan_iterm $gate Y] connect $out_net
  lappend lines [list gate $gate_name [$gate_master getName] $::scan_mode_port]
  incr wire [expr {abs($pin_x - $px) + abs($pin_y - $py)}]

  set names {}
  foreach key $domains {
    lappend names [expr {[dict exists $labels $key] ? [dict get $labels $key] : $key}]
  }
  set flop_count [llength $chain]
  lappend records [list $port $flop_count $lockups [expr {$flop_count % 2}] $falls [join $names ,] $lines]
  incr total_wire $wire
  incr total_lockups $lockups
  puts [format "scan_stitch: chain %2d  scan_in\[%d\]  %5d flops  %3d falling  %d lockups  %7.1f um  %s" \
          $c $port $flop_count $falls $lockups [expr {double($wire) / $micron}] [join $names ,]]
}

# Temporary tie
if {[$tie_net getITermCount] > 1} {
  error "scan_stitch: [expr {[$tie_net getITermCount] - 1}] pins still on $::scan_tie_name"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

puts "scan_stitch: $total flops in $chain_count chains, $total_lockups lockup latches, [dict size $first_stage] synchronizer first stages kept off the ends of domain runs ($moved moved)"
puts "scan_stitch: [llength $early] early tap flops left out, [llength $dividers] of them divider flops"
puts [format "scan_stitch: chain wire about %.0f um" [expr {double($total_wire) / $micron}]]

# Chain file for the shift simulation
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set path $::env(SCAN_CHAINS_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set path [file join $::env(RESULTS_DIR) scan_chains.txt]
} else {
  set path scan_chains.txt
}
set out [open $path w]
puts $out "# [file tail $path], written by flow/scripts/scan_stitch.tcl"
puts $out "design [$block getName]"
puts $out "chains $chain_count"
foreach record [lsort -integer -index 0 $records] {
  lassign $record port flop_count lockups invert falls names lines
  puts $out "chain $port in scan_in\[$port\] out scan_out\[$port\] flops $flop_count lockups $lockups invert $invert falling $falls domains $names"
  foreach line $lines {
    puts $out "  [join $line { }]"
  }
}
foreach name [lsort $early] {
  set role [expr {$name in $dividers ? "divider" : "divider_reset"}]
  puts $out "unscanned $name [[[$block findInst $name] getMaster] getName] $role"
}
close $out
puts "scan_stitch: chains written to $path"

# ============================================================================
# Spare cells
# ============================================================================

source [file join [file dirname [info script]] spare_cells.tcl]
