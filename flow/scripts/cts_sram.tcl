# ============================================================================
# cts_sram.tcl
# SRAM clock pins onto their register trees' leaves
# ============================================================================

# Each SRAM clock pin gets a copy of the nearest leaf buffer of the tree
# that clocks its own registers, driven from the same net. The pin's 25 fF
# on a shared leaf would make that leaf the slowest of its tree. A leaf net
# is one that drives register clock pins.

set block [ord::get_db_block]

foreach entry $::cts_sram_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet [expr {$net_name eq "clk_bs" ? "clk_bs_tree" : $net_name}]]
  if {$root eq "NULL"} {
    utl::error FLW 941 "cts_sram.tcl: no tree net for $inst_name/$pin_name (was on $net_name)"
  }
  lassign [::cts_pin_xy $iterm] pin_x pin_y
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
  set net [::cts_net ${inst_name}_clk]
  $iterm connect $net
  ::cts_buffer [[$leaf_buffer getMaster] getName] ${inst_name}_clk_buf \
    $pin_x $pin_y $feed $net
  puts [format "SRAM %s/%s beside leaf %s, whose driver is %.1f um away" $inst_name $pin_name \
          [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
