# ============================================================================
# scan_common.tcl
# Cell lookup, clock tracing and the early tap
# ============================================================================

# ----------------------------------------------------------------------------
# Names and settings
# ----------------------------------------------------------------------------

# Hook scripts are sourced inside a procedure, so the settings are global.
# Any of them can be set before the script is sourced.
foreach {name value} {
  scan_clock_port          clk_bs
  scan_enable_port         scan_en
  scan_mode_port           test_mode
  scan_static_ports        {test_mode scan_en}
  scan_async_ports         {rst_n presetn}
  scan_sync_patterns       {*u_sync*}
  scan_sync_first_patterns {*stage1*}
  scan_divided_clocks      {clk_d2 clk_d4}
  scan_cell_vt             R
} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}
set ::scan_tie_name scan_si_tie

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Plain flop to scan flop, with a flag for a Q output that needs an inverter
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])Q(N?)x([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name \
          -> edge qn drive vt]} {
    return {}
  }
  return [list SDF${edge}x${drive}_ASAP7_75t_$vt [expr {$qn eq ""}] $vt]
}

proc scan_is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_} $master_name]
}

proc scan_is_falling {master_name} {
  return [regexp {^(SDFL|DFFL)} $master_name]
}

proc scan_is_icg {master_name} {
  return [regexp {^ICGx} $master_name]
}

proc scan_is_tie {master_name} {
  return [regexp {^TIE(HI|LO)x} $master_name]
}

# Families whose output is the complement of each input
proc scan_is_inverting {master_name} {
  return [regexp {^(INV|NAND|NOR|AOI|OAI)} $master_name]
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "scan: master $name is not in the loaded libraries"
  }
  return $master
}

proc scan_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_is_supply {iterm} {
  return [expr {[$iterm getSigType] in {POWER GROUND}}]
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[scan_is_supply $iterm]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

# Returns pairs {root parity}: root is port:NAME or flop:NAME, parity counts
# inversions from the root to the net. Static ports and tie cells end a branch.
proc scan_trace_clock {net {depth 0}} {
  set key [$net getName]
  if {[info exists ::scan_clock_memo($key)]} {
    return $::scan_clock_memo($key)
  }
  if {$depth > 64} {
    error "scan: clock path through net $key is deeper than 64 cells"
  }
  set roots {}

  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" || [$bterm getIoType] eq "INOUT"} {
      if {[lsearch -exact $::scan_static_ports [$bterm getName]] < 0} {
        lappend roots [list port:[$bterm getName] 0]
      }
    }
  }

  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne "" && $driver != 0} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[scan_is_icg $master]} {
      set up [[scan_iterm $inst CLK] getNet]
      if {$up ne "NULL"} {
        set roots [concat $roots [scan_trace_clock $up [expr {$depth + 1}]]]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend roots [list flop:[$inst getName] 0]
    } elseif {![scan_is_tie $master]} {
      set flip [scan_is_inverting $master]
      foreach iterm [$inst getITerms] {
        if {[scan_is_supply $iterm] || ![$iterm isInputSignal]} {
          continue
        }
        set up [$iterm getNet]
        if {$up eq "NULL" || $up eq ""} {
          continue
        }
        foreach pair [scan_trace_clock $up [expr {$depth + 1}]] {
          lassign $pair root parity
          lappend roots [list $root [expr {$parity ^ $flip}]]
        }
      }
    }
  }

  set roots [lsort -unique $roots]
  set ::scan_clock_memo($key) $roots
  return $roots
}

# Domain key and shift-mode edge of one flop or latch
proc scan_clock_domain {inst} {
  set net [[scan_iterm $inst CLK] getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "scan: clock pin of [$inst getName] is unconnected"
  }
  set roots [scan_trace_clock $net]

  set generators {}
  set ports {}
  set shift_parity {}
  foreach pair $roots {
    lassign $pair root parity
    if {[string match flop:* $root]} {
      lappend generators [string range $root 5 end]
    } elseif {$root eq "port:$::scan_clock_port"} {
      lappend shift_parity $parity
    } else {
      lappend ports [string range $root 5 end]
    }
  }
  set shift_parity [lsort -unique $shift_parity]
  if {[llength $shift_parity] != 1} {
    error "scan: [$inst getName] is not clocked from $::scan_clock_port in shift mode (roots $roots)"
  }

  if {[llength $generators] > 0} {
    set key gen:[join [lsort -unique $generators] +]
  } elseif {[llength $ports] > 0} {
    set key port:[join [lsort -unique $ports] +]
  } else {
    set key port:$::scan_clock_port
  }

  set falling [expr {[scan_is_falling [[$inst getMaster] getName]] ^ [lindex $shift_parity 0]}]
  return [list $key $falling]
}

# ----------------------------------------------------------------------------
# Early tap
# ----------------------------------------------------------------------------

# The divider flops are the register startpoints behind the divided clocks'
# sources, and every register in the fan-in of their data pins joins them.
# Needs the SDC. Returns two dicts of full name to timer instance: the
# divider flops and the whole tap.
proc scan_early_tap {} {
  set divider {}
  foreach name $::scan_divided_clocks {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL" || $clock eq ""} {
      error "scan: clock $name is not defined"
    }
    set source [lindex [$clock sources] 0]
    foreach start [get_fanin -to $source -startpoints_only -flat] {
      if {![sta::Pin_is_top_level_port $start]} {
        dict set divider [get_full_name [$start instance]] [$start instance]
      }
    }
  }
  if {[dict size $divider] != [llength $::scan_divided_clocks]} {
    error "scan: expected one divider flop behind each of $::scan_divided_clocks, found [dict keys $divider]"
  }

  set early $divider
  set pending [dict values $divider]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set data {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![regexp {/(CLK|SE|SI)$} [get_full_name $pin]]} {
        lappend data $pin
      }
    }
    if {![llength $data]} {
      continue
    }
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {[sta::Pin_is_top_level_port $start]} {
        continue
      }
      set name [get_full_name [$start instance]]
      if {![dict exists $early $name]} {
        dict set early $name [$start instance]
        lappend pending [$start instance]
      }
    }
  }
  return [list $divider $early]
}

# Database names of the early tap, split as above
proc scan_early_tap_names {} {
  lassign [scan_early_tap] divider early
  set names {}
  foreach group [list $divider $early] {
    lappend names [lmap inst [dict values $group] {[sta::sta_to_db_inst $inst] getName}]
  }
  return $names
}
