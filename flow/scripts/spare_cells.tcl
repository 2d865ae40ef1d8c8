# ============================================================================
# spare_cells.tcl
# Spare gates and scan flops for metal-only ECOs
# ============================================================================

# One group of spares stands at each point of an even grid over the core,
# off the macros. Every input of a group is tied low by its own tie cell.
# The gates, tie cells and tie nets are dont_touch, so that repair leaves
# them alone.
# The flops stay free, since a dont_touch flop stops the tree builder
# (ODB-0370).

set block [ord::get_db_block]
set core  [$block getCoreArea]

set spare_group {
  SDFHx1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R
  BUFx4f_ASAP7_75t_R
  AO22x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R
}
set spare_tie     TIELOx1_ASAP7_75t_R
set spare_columns $::env(UARU_SPARE_COLUMNS)
set spare_rows    $::env(UARU_SPARE_ROWS)
set spare_keepout [ord::microns_to_dbu 4.0]

# Grid points that fall on a macro or its keep-out are skipped
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc ::spare_on_macro {x y boxes margin} {
  foreach box $boxes {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

set step_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set step_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
set groups 0
set cells  0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
    if {[::spare_on_macro $x $y $macros $spare_keepout]} {
      continue
    }
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    set name spare_${groups}
    set tie_net [odb::dbNet_create $block ${name}_low]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${name}_tie]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set index 0
    foreach master_name $spare_group {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare_cells: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master ${name}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
      incr cells
    }
    incr groups
  }
}

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare_cells: $groups groups, $cells spare cells and $groups tie cells"
