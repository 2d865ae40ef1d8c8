# ============================================================================
# scan_swap.tcl
# Scan twins for every flop off the early tap
# ============================================================================

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set scan_en [scan_port_net $block $::scan_enable_port]

# Temporary tie
if {[info exists ::env(TIELO_CELL_AND_PORT)]} {
  lassign $::env(TIELO_CELL_AND_PORT) tie_master tie_pin
} else {
  lassign {TIELOx1_ASAP7_75t_R L} tie_master tie_pin
}
if {[$block findInst $::scan_tie_name] ne "NULL"} {
  error "scan_swap: $::scan_tie_name exists already, the netlist was swapped before"
}
set tie [odb::dbInst_create $block [scan_find_master $tie_master] $::scan_tie_name]
set tie_net [odb::dbNet_create $block $::scan_tie_name]
[scan_iterm $tie $tie_pin] connect $tie_net

# Early tap
# The divider and its reset chain stay plain flops off the chains. A chain
# through them would pair the early tap with balanced leaves, and in test
# mode the multiplexers bypass everything the divider drives.
lassign [scan_early_tap_names] dividers early
set kept [dict create]
foreach name $early {
  dict set kept $name 1
}

# Flops without a twin
set orphans {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master] && ![dict exists $kept [$inst getName]]} {
    lappend orphans "[$inst getName] ($master)"
  }
}
if {[llength $orphans] > 0} {
  error "scan_swap: [llength $orphans] flops have no scan twin: [lrange $orphans 0 9]"
}

# Swap
set swapped [dict create]
set inverters 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  set twin [scan_twin $old_master]
  if {$twin eq {} || [dict exists $kept [$inst getName]]} {
    continue
  }
  lassign $twin new_master has_q vt

  set name [$inst getName]
  set clk [[scan_iterm $inst CLK] getNet]
  set data [[scan_iterm $inst D] getNet]
  set out_pin [expr {$has_q ? "Q" : "QN"}]
  set out [[scan_iterm $inst $out_pin] getNet]
  set placed [$inst isPlaced]
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [scan_find_master $new_master] $name]
  if {$placed} {
    $flop setOrigin $x $y
    $flop setOrient $orient
    $flop setPlacementStatus PLACED
  }
  [scan_iterm $flop CLK] connect $clk
  [scan_iterm $flop D] connect $data
  [scan_iterm $flop SE] connect $scan_en
  [scan_iterm $flop SI] connect $tie_net

  # The scan twin has QN only: an inverter restores Q
  if {$has_q} {
    if {$out ne "NULL"} {
      set qn [odb::dbNet_create $block ${name}_scan_qn]
      set inv [odb::dbInst_create $block [scan_find_master INVx2_ASAP7_75t_$vt] ${name}_scan_inv]
      [scan_iterm $flop QN] connect $qn
      [scan_iterm $inv A] connect $qn
      [scan_iterm $inv Y] connect $out
      incr inverters
    }
  } elseif {$out ne "NULL"} {
    [scan_iterm $flop QN] connect $out
  }
  dict incr swapped "$old_master -> $new_master"
}

# Divider flops drive the divided trees, so they take the strongest plain
# cell with a QN output
foreach name $dividers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {^(DFF[HL]QN)x[0-9]+_} $master {\1x3_} strong]} {
    error "scan_swap: divider flop $name is a $master, not a DFFHQN or DFFLQN cell"
  }
  if {$strong ne $master} {
    $inst swapMaster [scan_find_master $strong]
    puts "scan_swap: divider flop $name $master -> $strong"
  }
}

# Clock gates
set loose_gates {}
foreach inst [$block getInsts] {
  if {[scan_is_icg [[$inst getMaster] getName]]} {
    if {[[scan_iterm $inst SE] getNet] ne $scan_en} {
      lappend loose_gates [$inst getName]
    }
  }
}
if {[llength $loose_gates] > 0} {
  error "scan_swap: clock gates without SE on $::scan_enable_port: [lrange $loose_gates 0 9]"
}

# Report
set total 0
foreach pair [lsort [dict keys $swapped]] {
  puts [format "scan_swap: %-44s %6d" $pair [dict get $swapped $pair]]
  incr total [dict get $swapped $pair]
}
set plain {}
set stray {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_is_scan_flop $master]} {
    incr scan
  } elseif {[regexp {^DFF} $master]} {
    lappend plain [$inst getName]
    if {![dict exists $kept [$inst getName]]} {
      lappend stray [$inst getName]
    }
  }
}
puts "scan_swap: $total flops swapped, $inverters output inverters added, $scan scan flops in all"
puts "scan_swap: [llength $plain] plain flops kept on the early tap"
if {[llength $stray] > 0} {
  error "scan_swap: [llength $stray] plain flops remain off the early tap: [lrange $stray 0 9]"
}
foreach name [dict keys $kept] {
  if {$name ni $plain} {
    error "scan_swap: early tap register $name is a [[[$block findInst $name] getMaster] getName], not a plain flop"
  }
}
