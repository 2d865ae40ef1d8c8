# ============================================================================
# post_detail_route.tcl
# No antenna check on a kit without antenna rules
# ============================================================================

# The stock detailed-route step ends with check_antennas. The ASAP7
# technology LEF defines no antenna rule, so the check can find nothing;
# in run C1 the same check took 25 minutes on one thread after global
# routing. It is replaced by a message for this step only.
set tech_lef [lindex [glob $::env(PLATFORM_DIR)/lef/*tech*.lef] 0]
set stream [open $tech_lef]
set text [read $stream]
close $stream
if {[string match -nocase "*ANTENNA*" $text]} {
  utl::error FLW 951 "post_detail_route.tcl: $tech_lef has antenna rules; keep check_antennas"
}
rename ::check_antennas ::uaru_stock_check_antennas
proc ::check_antennas {args} {
  puts "check_antennas not run: the technology LEF has no antenna rules"
  return 0
}
