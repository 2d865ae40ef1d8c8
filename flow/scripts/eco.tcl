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

# Slew is repaired with a margin on the extracted parasitics. Run C4 passed
# the flow's repair and still read 333.8 ps against 320 ps at sign-off, at
# the far end of the wire to scan_out[14].
set ::env(SLEW_MARGIN) 10
set ::env(UARU_MODE_SDC) $::env(UARU_ECO_MODE_SDC)
source $::env(UARU_FLOW)/scripts/scan_repairs.tcl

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

set changed_insts {}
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
  lappend changed_insts $inst
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]

# The nets on the changed cells lose their wires, and so do the nets on
# their neighbours: a new cell beside an unchanged one can take the access
# point of a pin whose old wire stays, and the router then stops with
# DRT-1231 (seen in the first ECO on run C3).
set margin [ord::microns_to_dbu 0.5]
set bin    [ord::microns_to_dbu 5.0]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins "$bx,$by" $inst
    }
  }
}
set touched {}
foreach inst $changed_insts {
  dict set touched [$inst getName] $inst
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach other [dict get $bins "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
          dict set touched [$other getName] $other
        }
      }
    }
  }
}
set changed {}
dict for {name inst} $touched {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "ECO cells: $added added, $moved moved or resized, $removed removed (fillers\
      included); [dict size $touched] cells with their neighbours,\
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
