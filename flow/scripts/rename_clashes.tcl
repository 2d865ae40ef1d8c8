# ============================================================================
# rename_clashes.tcl
# Cells named like a net, renamed on a finished layout
# ============================================================================

# Run: openroad -exit -no_init flow/scripts/rename_clashes.tcl with
# CLASH_DB, a 6_1_fill.odb that is rewritten in place.
#
# A Verilog netlist cannot hold a cell and a net of one name. The clock
# scripts up to commit d847c8a named each root and leaf delay cell like the
# net it drives, and run C5 was built with them, so its netlist failed in
# Yosys and Icarus. Each such cell takes the suffix _buf, as the clock
# scripts now name it; no wire or placement changes.

if {![info exists ::env(CLASH_DB)] || ![file isfile $::env(CLASH_DB)]} {
  puts "rename_clashes.tcl: CLASH_DB is not set or missing"
  exit 1
}
read_db $::env(CLASH_DB)
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  if {[$block findInst ${name}_buf] ne "NULL"} {
    puts "rename_clashes.tcl: ${name}_buf exists already"
    exit 1
  }
  $inst rename ${name}_buf
  incr renamed
}
puts "rename_clashes.tcl: $renamed cells renamed"
write_db $::env(CLASH_DB)
