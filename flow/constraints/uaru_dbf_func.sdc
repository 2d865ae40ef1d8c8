# ============================================================================
# uaru_dbf_func.sdc
# Functional-mode constraints of uaru_dbf
# ============================================================================

# Times in ps, capacitances in fF

# ============================================================================
# Clocks
# ============================================================================

# Sample clock
create_clock -name clk_bs -period 833.333 [get_ports clk_bs]
set_clock_uncertainty -setup 25 [get_clocks clk_bs]

# Divided clocks
# clk_d2 and clk_d4 start at the outputs of their divider registers. The flow
# reads this file through uaru_dbf_flow.sdc, which moves both sources to the
# test multiplexers, because the tree builder fails on a clock on a register
# output.
set d2_mux [get_pins u_clkgen.u_mux_d2.u_ao22/Y]
set d4_mux [get_pins u_clkgen.u_mux_d4.u_ao22/Y]
set d4_sense {}

if {[info exists ::uaru_divided_source] && $::uaru_divided_source eq "multiplexer"} {
  create_generated_clock -name clk_d2 -source [get_ports clk_bs] -divide_by 2 $d2_mux
  create_generated_clock -name clk_d4 -source [get_ports clk_bs] -divide_by 4 $d4_mux
} else {
  # A divider register mapped to a cell with only an inverted output (QN)
  # reaches its multiplexer through an inverter. Its clock is then defined
  # inverted, so that both divided clocks still rise at the leaves with the
  # clk_bs edge at time 0, as they do in the circuit.
  foreach {clock ratio register} {clk_d2 2 u_clkgen.div_d2 clk_d4 4 u_clkgen.div_d4} {
    set output [get_pins -of_objects [get_cells "$register\$*"] -filter "direction == output"]
    set sense [expr {[get_name [[lindex $output 0] liberty_port]] eq "QN" ? "-invert" : ""}]
    create_generated_clock -name $clock -source [get_ports clk_bs] -divide_by $ratio \
        {*}$sense $output
  }
  set d4_sense $sense
}
set_clock_uncertainty -setup 50  [get_clocks clk_d2]
set_clock_uncertainty -setup 100 [get_clocks clk_d4]

# Forwarded clock
# A generated clock takes its edges from its master's definition, not from
# the sense at its source pin, so it is inverted with clk_d4 to rise at the
# port with the clk_bs edge at time 0.
create_generated_clock -name clk_d4_out -source $d4_mux -master_clock clk_d4 \
    -divide_by 1 {*}$d4_sense [get_ports clk_d4_out]
set_clock_uncertainty -setup 100 [get_clocks clk_d4_out]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]

set_clock_uncertainty -hold 10 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# test_mode low selects the divided clocks and pclk at the clock multiplexers.
set_case_analysis 0 [get_ports test_mode]

# scan_en low selects the functional data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# West edge, clk_bs
# ============================================================================

set bs_mean [at_mean_arrival clk_bs]

set_input_delay {*}$bs_mean -min 0   [get_ports {elem_in[*]}]
set_input_delay {*}$bs_mean -max 375 [get_ports {elem_in[*]}]
set_input_delay {*}$bs_mean -min 0   [get_ports sync_in]
set_input_delay {*}$bs_mean -max 335 [get_ports sync_in]

# ============================================================================
# East edge, clk_d4_out
# ============================================================================

# The receiver samples against the forwarded clock at the pin.
set_output_delay -clock clk_d4_out -min 0    [get_ports {beam_out[*] beam_valid}]
set_output_delay -clock clk_d4_out -max 1650 [get_ports {beam_out[*] beam_valid}]

# ============================================================================
# North edge, pclk
# ============================================================================

set p_mean [at_mean_arrival pclk]

set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]

set_input_delay  {*}$p_mean -min 0    $apb_inputs
set_input_delay  {*}$p_mean -max 5500 $apb_inputs
set_output_delay {*}$p_mean -min 0    $apb_outputs
set_output_delay {*}$p_mean -max 5500 $apb_outputs

# ============================================================================
# South edge, scan
# ============================================================================

# The scan ports carry no data in functional mode, but their paths to and
# from the chain ends are still timed through the scan multiplexers. A
# nominal 100 ps keeps them within one clk_bs period, so that a chain head
# or tail on a falling-edge flop still has most of its half cycle.
set_input_delay  {*}$bs_mean -min 0   [get_ports {scan_in[*]}]
set_input_delay  {*}$bs_mean -max 100 [get_ports {scan_in[*]}]
set_output_delay {*}$bs_mean -min 0   [get_ports {scan_out[*]}]
set_output_delay {*}$bs_mean -max 100 [get_ports {scan_out[*]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The input delays only give each reset a start point in its own domain.
set_input_delay -clock clk_bs 0 [get_ports rst_n]
set_input_delay -clock pclk   0 [get_ports presetn]

# rst_n and presetn enter through synchronizers. The bound keeps each wire to
# its first synchronizer stage within one clk_bs period, and the hold check on
# an asynchronous input means nothing.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# pclk crossings
# ============================================================================

# Every pclk crossing is a synchronizer or data held under a toggle handshake.
# One clk_bs period keeps held data settled before its toggle can be seen on
# the far side, which waits at least two cycles of its own clock.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_bs]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_bs]

# clk_bs to pclk, as above.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_bs] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_bs] -to [get_clocks pclk]

# pclk to clk_d4, bounded like the clk_bs crossings.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_d4]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_d4]

# clk_d4 to pclk, as above.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_d4] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_d4] -to [get_clocks pclk]
