# ============================================================================
# post_cts.tcl
# SRAM clocks, tree balance and repair after the tree
# ============================================================================

source $::env(UARU_FLOW)/scripts/cts_sram.tcl

# Bank clock gates back at the root, behind one buffer on the trunk end.
# The trunk's wire is resistive, and the gates' 26 fF at its far end made
# every sink 75 ps later (trial T3).
set block     [ord::get_db_block]
set trunk_end [[[$block findInst clk_bs_tree_buf] findITerm A] getNet]
set gate_feed [::cts_net clk_bs_gates]
::cts_buffer $::env(UARU_GATE_FEED_CELL) clk_bs_gates_buf {*}$::cts_root $trunk_end $gate_feed
foreach name $::cts_bank_gates {
  set gate [$block findInst $name]
  $gate setLocation {*}$::cts_root
  [$gate findITerm CLK] connect $gate_feed
}
lappend ::cts_trunk_nets clk_bs_gates
puts "Bank clock gates behind clk_bs_gates_buf on [$trunk_end getName]: [llength $::cts_bank_gates]"

set_propagated_clock [all_clocks]
source $::env(UARU_FLOW)/scripts/cts_balance.tcl

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Constraints against the built tree
# ============================================================================

# The SDC is read once, after balancing. Its port delays refer to the
# register nearest the mean arrival, and OpenSTA cannot replace an input
# delay that has a reference pin.
set ::clock_tree_built 1
source $::env(UARU_SDC_FILE)
set_propagated_clock [all_clocks]

# The chip times hold at the APB outputs with the margin of the integration
# notes, section Chip-level hold, which covers the spread between the
# shortest and the longest clock-to-output path of the read multiplexer.
# The 5.5 ns output budget leaves the longest path unsized, so timing repair
# here asks it to arrive 0.7 ns after the pclk edge, less the clock
# uncertainty. It is set after the tree, since with it in the flow's SDC
# timing-driven placement came out otherwise and the tree with it (run L6).
# Sign-off, the views and the timing ECO read the functional budget.
set_output_delay {*}[at_mean_arrival pclk] -max 9000 [get_ports {prdata[*] pready pslverr}]

# ============================================================================
# Scan enable and test mode trees, port buffers
# ============================================================================

# Case values are read from the functional SDC itself
set ::env(UARU_MODE_SDC) $::env(UARU_FLOW)/constraints/uaru_dbf_func.sdc
source $::env(UARU_FLOW)/scripts/scan_repairs.tcl

# ============================================================================
# Timing repair
# ============================================================================

# Nearly every scan input sits within the hold margin of its neighbour's
# output, which takes about 13,000 buffers, more than the default cap of
# 20% of the instances allows (RSZ-0060).
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Trunk rule
# ============================================================================

# Double spacing on the trunk and root nets. The rule is assigned after
# repair, because repair after the tree can stop with ODB-0445 on nets that
# carry one. With double width as well, the trunk's bends on M5 were not
# rectangles (12 Rect Only markers that the detailed router kept from its
# fifth iteration on, run C2), so the width stays the layer's own.
create_ndr -name clock_trunk -spacing {*2}
foreach name $::cts_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

source $::env(UARU_FLOW)/scripts/cts_report.tcl
