# ============================================================================
# scan_repairs.tcl
# Scan enable tree and scan input buffers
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

# Every output port is driven by a buffer. The chain-end gates of the
# scan stitch drive scan_out directly, which sign-off's port rule refuses
# (run C5), so each gets a buffer beside it, named after the gate.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  if {[[get_lib_cells -of_objects [::scan_sta_inst $gate]] is_buffer]} {
    continue
  }
  set inner [odb::dbNet_create $block [$gate getName]_y]
  $driver disconnect
  $driver connect $inner
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] \
                [$gate getName]_buf]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  puts "Scan repair: buffer at port [$bterm getName] after [$gate getName]"
}

global_connect
