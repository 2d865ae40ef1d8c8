# ============================================================================
# scan_repairs.tcl
# Scan enable tree, port buffers and chain-end lockups
# ============================================================================

# Sourced after the clock tree (post_cts.tcl) and in the timing ECO
# (eco.tcl), with UARU_MODE_SDC naming the mode's SDC that the session has
# read. Each step finds nothing to do once it has been done.

set block [ord::get_db_block]

proc ::scan_sta_inst {inst} {
  return [sta::find_instance [$inst getName]]
}
proc ::scan_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The scan enable and test mode are held by case analysis in both modes,
# so timing repair never sees their nets: run C3 left the scan enable
# unbuffered on about 10,600 SE pins (sign-off: 547 ns of slew against
# 320 ps), and run C4 the test mode net at the clock multiplexers (1.3 ns).
# They are repaired with the case analysis lifted, which builds their
# buffer trees.
set stream [open $::env(UARU_MODE_SDC)]
set mode_sdc [read $stream]
close $stream
set held_values {}
foreach {match value name} [regexp -all -inline \
    {set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]} $mode_sdc] {
  dict set held_values $name $value
}
if {![dict exists $held_values scan_en]} {
  utl::error FLW 971 "scan_repairs.tcl: $::env(UARU_MODE_SDC) holds no case value on scan_en"
}
dict for {name value} $held_values {
  unset_case_analysis [get_ports $name]
}
repair_design_helper
dict for {name value} $held_values {
  set_case_analysis $value [get_ports $name]
}

# Every input port that switches in the mode reaches logic through a
# buffer. Hold repair buffers most scan inputs; the others get one here.
set held_ports [dict keys $held_values]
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
    lappend loads [::scan_sta_pin $iterm]
    set cell [get_lib_cells -of_objects [::scan_sta_inst [$iterm getInst]]]
    if {![$cell is_buffer]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    # Plain names: insert_buffer appends a number, and a bracket before it
    # leaves the net unnamed in the extracted parasitics (run C4)
    set plain [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
      -buffer_name scan_port_buf_${plain}_ -net_name scan_port_${plain}_
    puts "Scan repair: buffer at port [$bterm getName], [llength $loads] loads"
  }
}

# A scan chain that ends on the divider's early tap launches its scan_out
# port from a register about 240 ps ahead of the balanced clk_bs leaves, and
# sign-off's port-register rule allows 42 ps (run C3: u_clkgen.div_d2 ends
# chain 12). A high-level lockup latch on a balanced clk_bs leaf, ahead of
# the port's output buffer, relaunches the last bit at the balanced edge. It
# passes the bit in the same cycle, so the chain keeps its length.
proc ::scan_early_register {net} {
  # The register that drives a net, through buffers and inverters
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [get_lib_cells -of_objects [::scan_sta_inst $inst]]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[get_property [::scan_sta_pin $iterm] is_register_clock]} {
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

proc ::scan_balanced_leaf {x y} {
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
  set early [::scan_early_register $port_net]
  if {$early eq ""} {
    continue
  }
  # Ahead of the port's output buffer, if it has one
  set driver [[$port_net getFirstOutput] getInst]
  set cell [get_lib_cells -of_objects [::scan_sta_inst $driver]]
  if {[$cell is_buffer]} {
    set load [$driver findITerm A]
  } else {
    utl::error FLW 972 "scan_repairs.tcl: [$bterm getName] has no output buffer"
  }
  set data_net [$load getNet]
  lassign [$driver getLocation] x y
  set leaf [::scan_balanced_leaf $x $y]
  if {$leaf eq ""} {
    utl::error FLW 973 "scan_repairs.tcl: no balanced clk_bs leaf for [$bterm getName]"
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
  puts "Scan repair: lockup latch [$latch getName] before [$bterm getName], after early register\
        [$early getName], clocked by [$leaf getName]"
}
global_connect

