# ============================================================================
# shift_gates.tcl
# Clock gates opened for the flow's shift timing
# ============================================================================

# scan_en holds SE of every clock gate at 1 in shift, and OpenSTA then passes
# no edge through the gate. Reading the shift constraints on L2's routed
# layout that way crashed the timer in a latch check. SE of every gate but
# the divider's is set to 0 before they are read, which leaves the enable
# free and lets the clock through, as sign-off times it.
set shift_gate_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {![string match u_clkgen.* [get_full_name $cell]]} {
    lappend shift_gate_pins [get_pins -of_objects $cell -filter "name == SE"]
  }
}
if {[llength $shift_gate_pins]} {
  set_case_analysis 0 $shift_gate_pins
}
puts "Clock gates opened for shift timing: [llength $shift_gate_pins]"
