# ============================================================================
# cts_sram.tcl
# SRAM clock gates onto their register trees' leaves
# ============================================================================

# Each SRAM's clock gate stands at the macro's clock pin, driven from the
# net that feeds the nearest leaf buffer of the tree that clocks its own
# registers. The gate then takes the place of a leaf buffer, and the pin's
# 25 fF stays off the shared leaves. A leaf net is one that drives register
# clock pins.

set block [ord::get_db_block]

foreach entry $::cts_sram_gates {
  lassign $entry gate_name sram_name net_name
  set gate [$block findInst $gate_name]
  set root [$block findNet [expr {$net_name eq "clk_bs" ? "clk_bs_tree" : $net_name}]]
  if {$root eq "NULL"} {
    utl::error FLW 941 "cts_sram.tcl: no tree net for $gate_name (was on $net_name)"
  }
  set sram_pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getInst] getName] eq $sram_name} {
      set sram_pin $iterm
    }
  }
  if {$sram_pin eq ""} {
    utl::error FLW 943 "cts_sram.tcl: $gate_name no longer drives $sram_name"
  }
  lassign [::cts_pin_xy $sram_pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [::cts_leaf_nets $root] {
    lassign [::cts_pin_xy [$leaf getFirstOutput]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "cts_sram.tcl: no leaf net under [$root getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  $gate swapMaster [::cts_master $::env(UARU_SRAM_GATE_CELL)]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $feed
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  puts [format "SRAM %s: gate %s beside leaf %s, whose driver is %.1f um away" $sram_name $gate_name \
          [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
