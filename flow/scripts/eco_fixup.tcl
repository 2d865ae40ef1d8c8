# ============================================================================
# eco_fixup.tcl
# Names and threshold-voltage swaps on a finished layout, no new wires
# ============================================================================

# Run: openroad -exit -no_init flow/scripts/eco_fixup.tcl with FIXUP_DB (a
# 6_1_fill.odb, rewritten in place) and FIXUP_SWAPS (a file listing
# instances to take their cell's SLVT twin, one per line, # comments).
#
# insert_buffer names its cells and nets with a bracketed port name and a
# number after it (scan_port_buf_scan_in[0]5838), which the extracted
# parasitics cannot name: sign-off found 30 such nets without parasitics
# on run C4. Such names lose their brackets here. A swap to the SLVT cell
# of the same footprint changes no wire.

foreach name {FIXUP_DB FIXUP_SWAPS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "eco_fixup.tcl: $name is not set or missing"
    exit 1
  }
}
read_db $::env(FIXUP_DB)
set block [ord::get_db_block]

proc clean {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {\[\d+\]\d+$} [$inst getName]]} {
    $inst rename [clean [$inst getName]]
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[regexp {\[\d+\]\d+$} [$net getName]]} {
    $net rename [clean [$net getName]]
    incr renamed
  }
}
puts "eco_fixup.tcl: $renamed cells and nets renamed"

set stream [open $::env(FIXUP_SWAPS)]
foreach line [split [read $stream] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set inst [$block findInst $line]
  if {$inst eq "NULL"} {
    puts "eco_fixup.tcl: no instance $line"
    exit 1
  }
  set old [[$inst getMaster] getName]
  set new [regsub {_ASAP7_75t_(R|L|SL)$} $old {_ASAP7_75t_SL}]
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    puts "eco_fixup.tcl: no cell $new"
    exit 1
  }
  $inst swapMaster $master
  puts "eco_fixup.tcl: $line $old -> $new"
}
close $stream
write_db $::env(FIXUP_DB)
