# ============================================================================
# eco.tcl
# Timing ECO on the routed database, as a stage of its own
# ============================================================================

# Run through ORFS ('make eco'), in a layout variant of its own, on a copy of
# a routed design (6_eco_in.odb). The mode's SDC is read against the built
# tree (6_eco_mode.sdc sources it), and timing comes from the routed
# design's extracted parasitics (UARU_ECO_SPEF), read into both corners.
# Setup and hold are repaired with the flow's margins, the new and changed
# cells are legalized with every other cell locked, the nets on them lose
# their wires and are routed again, and the result is written as
# 6_1_fill.odb, from which the stock final report and GDS steps go on. The
# functional SDC of the routed design (6_eco_in.sdc) goes on with it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_mode.sdc

set block [ord::get_db_block]

proc ::cts_sta_inst {inst} {
  return [sta::find_instance [$inst getName]]
}
proc ::cts_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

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

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ============================================================================
# Repair
# ============================================================================

remove_fillers
global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The scan enable is held by case analysis in both modes, so the flow's
# repair never saw its net: run C3 left it unbuffered on about 10,600 SE
# pins (sign-off: 547 ns of slew against 320 ps). It is repaired here with
# the case analysis lifted, which builds its buffer tree.
set scan_enable [get_ports scan_en]
set stream [open $::env(UARU_ECO_MODE_SDC)]
set mode_sdc [read $stream]
close $stream
if {![regexp {set_case_analysis\s+([01])\s+\[get_ports\s+scan_en\]} $mode_sdc -> held]} {
  utl::error FLW 971 "eco.tcl: $::env(UARU_ECO_MODE_SDC) holds no case value on scan_en"
}
unset_case_analysis $scan_enable
repair_design_helper
set_case_analysis $held $scan_enable

# Every input port that switches in the mode reaches logic through a
# buffer. Hold repair buffers most scan inputs; the others get one here.
set held_ports [regexp -all -inline {set_case_analysis\s+[01]\s+\[get_ports\s+(\w+)\]} $mode_sdc]
set held_ports [lmap {match name} $held_ports {set name}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
      || [$bterm getName] in $held_ports} {
    continue
  }
  set loads {}
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads [::cts_sta_pin $iterm]
    set cell [get_lib_cells -of_objects [::cts_sta_inst [$iterm getInst]]]
    if {![$cell is_buffer]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
      -buffer_name eco_port_buf_[$net getName] -net_name eco_port_[$net getName]
    puts "ECO: buffer at port [$bterm getName], [llength $loads] loads"
  }
}

# A scan chain that ends on the divider's early tap launches its scan_out
# port from a register about 240 ps ahead of the balanced clk_bs leaves, and
# sign-off's port-register rule allows 42 ps (run C3: u_clkgen.div_d2 ends
# chain 12). A high-level lockup latch on a balanced clk_bs leaf, ahead of
# the port's output buffer, relaunches the last bit at the balanced edge. It
# passes the bit in the same cycle, so the chain keeps its length.
proc ::eco_early_register {net} {
  # The register that drives a net, through buffers and inverters
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [get_lib_cells -of_objects [::cts_sta_inst $inst]]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[get_property [::cts_sta_pin $iterm] is_register_clock]} {
        set clock_net [$iterm getNet]
        set clock_driver [$clock_net getFirstOutput]
        if {[$clock_net getName] eq "clk_bs_root" || ($clock_driver ne "NULL"
            && [string match ICG* [[[$clock_driver getInst] getMaster] getName]])} {
          return $inst
        }
      }
    }
    return ""
  }
}

proc ::eco_balanced_leaf {x y} {
  # The clk_bs leaf net nearest to a point: a clock net that drives
  # register clock pins of clk_bs, other than the early tap
  set best ""
  set best_distance 0
  foreach pin [all_registers -clock clk_bs -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getName] eq "clk_bs_root"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  set early [::eco_early_register $port_net]
  if {$early eq ""} {
    continue
  }
  # Ahead of the port's output buffer, if it has one
  set driver [[$port_net getFirstOutput] getInst]
  set cell [get_lib_cells -of_objects [::cts_sta_inst $driver]]
  if {[$cell is_buffer]} {
    set load [$driver findITerm A]
  } else {
    utl::error FLW 972 "eco.tcl: [$bterm getName] has no output buffer"
  }
  set data_net [$load getNet]
  lassign [$driver getLocation] x y
  set leaf [::eco_balanced_leaf $x $y]
  if {$leaf eq ""} {
    utl::error FLW 973 "eco.tcl: no balanced clk_bs leaf for [$bterm getName]"
  }
  set index [regsub -all {\D} [$bterm getName] ""]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DHLx1_ASAP7_75t_L] \
               scan_lockup_end_$index]
  set out_net [odb::dbNet_create $block scan_lockup_end_${index}_q]
  $load disconnect
  $load connect $out_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $leaf
  [$latch findITerm Q] connect $out_net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  puts "ECO: lockup latch [$latch getName] before [$bterm getName], after early register\
        [$early getName], clocked by [$leaf getName]"
}
global_connect

repair_timing_helper -hold
repair_timing_helper -setup

# Only new and resized cells move in legalization
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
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
# Wires of the changed nets
# ============================================================================

set changed {}
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      continue
    }
    incr moved
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
puts "ECO cells: $added added, $moved moved or resized, $removed removed;\
      [dict size $changed] nets to route again"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

# ============================================================================
# Routing
# ============================================================================

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
::eco_report "after, changed nets on global-route estimates"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
