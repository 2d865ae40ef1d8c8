# ============================================================================
# dump_db.tcl
# Connectivity of a database as text, for the cone comparison
# ============================================================================

# Lines: I instance master kind, P instance pin direction net,
# B port direction net. Kind is seq, macro, comb or phys.

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE" || [$master isFiller]} {
    set kind phys
  } elseif {[$master isSequential]} {
    set kind seq
  } else {
    set kind comb
  }
  puts $out "I\t$name\t[$master getName]\t$kind\t[$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    puts $out "P\t$name\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}

close $out
