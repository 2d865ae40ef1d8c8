# Uaru-DBF sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 instances

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 3.0    # each weight table
macro_mw.fakeram_256x64 = 1.5      # each capture buffer

# Functional clocks
[[timing.clock]]
name = "clk_bs"
modes = ["func"]
period_ns = 0.83334                # 1.2 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_d2"
modes = ["func"]
period_ns = 1.66668                # 600 MHz, clk_bs divided by 2
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "clk_d4"
modes = ["func"]
period_ns = 3.33336                # 300 MHz, clk_bs divided by 4
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "clk_d4_out"
modes = ["func"]
period_ns = 3.33336                # clk_d4 forwarded with the beam bus
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous
uncertainty_ns = [0.010, 0.300]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # one scan clock at 100 MHz, dividers bypassed
uncertainty_ns = [0.010, 0.025]

# Port budgets, functional mode
[[timing.port]]
name = "elem_in"
modes = ["func"]
input_ns = [0.0, 0.375]            # west edge, from clk_bs

[[timing.port]]
name = "sync_in"
modes = ["func"]
input_ns = [0.0, 0.335]

[[timing.port]]
name = "beam_out"
modes = ["func"]
output_ns = [0.0, 1.65]            # east edge, against the exported clk_d4
against = "pin"

[[timing.port]]
name = "beam_valid"
modes = ["func"]
output_ns = [0.0, 1.65]
against = "pin"

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.5]              # north edge, APB3 on pclk
output_ns = [0.0, 5.5]

# Drivers and loads, every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Bench figures
[[goal]]
figure = "bench_out_pairs_per_d4_cycle"   # I/Q pairs per beam per clk_d4 cycle, workload run
min = 1.0

[[goal]]
figure = "bench_switch_latency_cycles"    # clk_bs cycles from sync strobe to first new product
max = 6

# Outline, fixed at RTL freeze: 254.016 x 170.640 um, from 53% utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 43346
