# ============================================================================
# floorplan.tcl
# Die and core outline from the synthesized area
# ============================================================================

# Sourced ahead of initialize_floorplan, which then takes DIE_AREA and
# CORE_AREA from here. Rows follow from the core and the kit's site.

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Cell and macro area
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set macro_heights {}
set scan_area  0.0
set flop_count 0
set missing    {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * \
                  [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_heights [ord::dbu_to_microns [$master getHeight]]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Scan twin of each flop, as scan_swap.tcl will choose it
  set name [$master getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    if {[regexp {^DFF} $name]} {
      lappend missing $name
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_${suffix}]
  if {$twin eq "NULL"} {
    lappend missing $name
    continue
  }
  set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * \
                       [ord::dbu_to_microns [$twin getHeight]]}]
  set scan_area [expr {$scan_area + $twin_area - $area}]
  incr flop_count
}

if {[llength $missing]} {
  utl::error FLW 901 "floorplan.tcl: flops without a scan twin: [lsort -unique $missing]"
}
if {$macro_area == 0.0 || $cell_area == 0.0} {
  utl::error FLW 902 "floorplan.tcl: no macros or no cells in the synthesized netlist"
}

set scan_growth [expr {($cell_area + $scan_area) / $cell_area}]

# ============================================================================
# Outline
# ============================================================================

# Core height in steps of 2.16 um, a whole number of rows (0.27) and of M4
# tracks (0.048), so that macros flush with the top edge have their pins on
# track. Core width in steps of 0.432 um, sites (0.054) and M5 tracks (0.048).
set utilization $::env(UARU_CORE_UTIL)
set aspect      $::env(UARU_ASPECT)
set margin      $::env(UARU_CORE_MARGIN)
set row_height  0.27
set height_step 2.16
set width_step  0.432
set tap_area    [expr {0.108 * $row_height}]

# Taps: an end cap at both ends of every row segment, where each macro and
# its row halo cut the rows it spans, and a tap each 100 um of row. They are
# estimated on a first outline and then folded into the area once.
set halo $::env(MACRO_ROWS_HALO_Y)
set cut_rows 0
foreach macro_height $macro_heights {
  set cut_rows [expr {$cut_rows + ceil(($macro_height + 2 * $halo) / $row_height)}]
}
set fixed_area [expr {$cell_area * $scan_growth + $macro_area}]
set core_area  [expr {$fixed_area / $utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
  set width     [expr {sqrt($core_area * $aspect)}]
  set rows      [expr {$width / $aspect / $row_height}]
  set tap_count [expr {2 * ($rows + $cut_rows) + $rows * $width / 100.0}]
  set core_area [expr {($fixed_area + $tap_count * $tap_area) / $utilization}]
}

# Of the two heights on the step either side, keep the one whose outline
# comes nearest the target.
set needed [expr {$fixed_area + $tap_count * $tap_area}]
set best 1.0
foreach rounding {floor ceil} {
  set steps  [tcl::mathfunc::$rounding [expr {sqrt($core_area / $aspect) / $height_step}]]
  set height [expr {$height_step * $steps}]
  set width  [expr {$width_step  * round($height * $aspect / $width_step)}]
  set miss   [expr {abs($needed / ($width * $height) - $utilization)}]
  if {$miss < $best} {
    set best        $miss
    set core_height $height
    set core_width  $width
  }
}

set die_width  [expr {$core_width  + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# The outline was fixed at RTL freeze, and chip integration plans with it
if {[info exists ::env(UARU_OUTLINE)] && $::env(UARU_OUTLINE) ne ""} {
  puts "Floorplan: die from the sizing [format %.3f $die_width] x [format %.3f $die_height] um,\
        replaced by the fixed outline"
  lassign $::env(UARU_OUTLINE) die_width die_height
  set core_width  [expr {$die_width  - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}

puts "Floorplan: standard cells      [format %10.1f $cell_area] um2"
puts "Floorplan: flops to scan       [format %10d $flop_count]"
puts "Floorplan: scan flop growth    [format %10.1f $scan_area] um2 (factor [format %.4f $scan_growth])"
puts "Floorplan: macros              [format %10.1f $macro_area] um2"
puts "Floorplan: taps (estimate)     [format %10.1f [expr {$tap_count * $tap_area}]] um2"
puts "Floorplan: target utilization  [format %10.3f $utilization]"
puts "Floorplan: core                [format %.3f $core_width] x [format %.3f $core_height] um"
puts "Floorplan: die                 [format %.3f $die_width] x [format %.3f $die_height] um"
puts "Floorplan: utilization at core [format %10.3f [expr {$needed / ($core_width * $core_height)}]]"

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
