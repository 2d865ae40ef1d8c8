..
   ==========================================================================
   route.rst
   Clock tree, routing and GDS on the landed RTL
   ==========================================================================

===========================================
Run record: clock tree to GDS, C2 and C3
===========================================

1 Runs
======

Both runs continue placement P7 (RTL commit d1562c0) in ``build/flow``:
``make cts`` at eight threads, then ``make route`` (global and detailed
routing) at twelve threads (``ROUTE_CORES``). The clock
tree scripts are those of run C1 (``runs/clock_tree.rst``) with three
changes made from C1's findings, at commit 34d23e5:

- hold margin 5 ps instead of 20 ps on top of the SDC's 10 ps hold
  uncertainty, since C1 padded 8,554 scan inputs with 0 to 20 ps of slack;
- global-route capacity on M2 and M3 cut to 40% and 55% (adjustments 0.6
  and 0.45, 0.2 above), since C1's first detailed-route pass left 17,696
  violations, nearly all on M2 and M3;
- no antenna repair or check: the kit's technology LEF has no antenna
  rule, and C1's check alone took 25 minutes on one thread.

C2 (commit 34d23e5) kept the double-width trunk rule of C1. C3 (commit
f97c4ce) differs only in that rule, which keeps double spacing and the
layer's width.

2 Clock tree (C2)
=================

The tree step took 4 minutes 20 seconds. Hold repair needed 5,641 buffers
(C1: 14,872):

.. code-block:: text

   [INFO RSZ-0046] Found 1131 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5641 hold buffers.

Balance, slow corner, mean leaf latency:

.. code-block:: text

   Balance targets: clk_bs 348.7 ps, clk_d2 and clk_d4 388.7 ps
   Balance round 1: clk_bs 283.5 clk_d2 356.1 clk_d4 388.7 ps
     clk_bs: 65.2 ps short, 2 x BUFx4_ASAP7_75t_L
     clk_d2: 32.5 ps short, 1 x BUFx4_ASAP7_75t_L
   Balanced: clk_bs 349.2 clk_d2 398.1 clk_d4 388.7 ps

The clock table (``checks/clock_table.tcl`` on ``4_cts.odb``, placement
parasitics with M5 clock wires, one corner per session) at SS:

.. code-block:: text

   clk_bs          6028     84.4    333.2    408.3    350  OVER
   clk_d2          1937    372.3    385.0    419.8    420  ok
   clk_d4          2142    367.9    378.1    415.6    420  ok
   clk_d4_out         1    333.0    333.0    333.0    420  ok
   clk_bs              37810     76.7     80  ok     u_wt3.write_load[1]$_DFF_P_/CLK -> u_wt3.sram_wdata[80]$_DFFE_NP_/CLK
   clk_bs/clk_d2         480     87.6     80  OVER   u_clkgen.pair_sel$_DFFE_PP_/CLK -> u_hb1_b3_i.y_even[11]$_DFFE_PP_/CLK
   FAIL: 2 figures over their caps at SS

Against C1, the divided maxima came within 420 ps and the skew within
clk_bs within 80 ps; clk_bs insertion (408.3 ps) and the clk_bs/clk_d2
pair skew (87.6 ps) stay over.

Diagnosis of the clk_bs maximum, from the latency of every clk_bs register
at SS on the same database: 816 of 6,026 sinks lie over 350 ps, 735 of
them the tables' falling-edge write-data registers (``u_wt*.sram_wdata``,
1,024 registers, mean 364.2 ps, maximum 408.3 ps). Without those and the
other falling-edge SRAM input registers, the clk_bs tree has a mean of
328.0 ps and a maximum of 378.2 ps (``u_bs_regs.pending_state`` beside
table 3). The tree reaches 350 ps at its maximum only with its mean near
300 ps, but the balance puts the mean at 349 ps, 40 ps before the divided
trees, whose own latency sets it. The clk_d4 path to a halfband-2 register
at SS:

.. code-block:: text

   clk_bs (in)                               10.7
   clk_bs_trunk_0_buf  BUFx16f_SL            35.1
   u_clkgen.u_icg      ICGx1_SL              70.9
   u_clkgen.div_d4     SDFHx4_SL CLK->QN    117.4
   INVx1_SL, u_mux_d4 AO22x2_SL             157.9
   clk_d4_root_buf     BUFx16f_SL           189.1
   four tree levels (65.9 + 33.5 + 40.7 + 40.9)   370.2
   u_hb2_b0_i.rounded[17]/CLK               371.2

The port-to-divider segment takes 71 ps against the 45 ps of the
specification's budget (section 6.3), the ICG alone 36 ps; the divider,
multiplexer and root buffer take 118 ps (budget 120) and the tree 182 ps
(budget 230). With the clk_bs tree's spread of about 50 ps above its mean,
clk_bs stays within 350 ps only if the divided means come down to about
340 ps.

Trial C2b, on a copy at two threads: the root at the centroid of all
balanced sinks (120.9, 73.0 um) instead of that of the clk_bs sinks (98.6,
80.5 um), to shorten the divided trees' first wire. Before balancing it
gave clk_bs 298.3, clk_d2 361.1 and clk_d4 386.5 ps (C2: 283.5, 356.1,
388.7), so no gain, and the change was not kept.

3 Routing (C2)
==============

Global routing had overflow on its first pass with the reduced M2 and M3
capacity and cleared it in the extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              389738        137869           35.37%             0 /  0 /  0
   M3              724312        182018           25.13%             0 /  0 /  0
   M4              825031        160527           19.46%             0 /  0 /  0
   M5              932221         62539            6.71%             0 /  0 /  0
   M6              801069        141208           17.63%             0 /  0 /  0
   M7              866514          4288            0.49%             0 /  0 /  0
   Total          4538885        688449           15.17%             0 /  0 /  0

Repair with global-route parasitics then found 16 setup and 58 hold
endpoints and left, both corners loaded:

.. code-block:: text

   slow     clk_bs             10.3          0.0       22.4          0.0
   slow     clk_d2            128.0          0.0       26.0          0.0
   slow     clk_d4             43.5          0.0       25.3          0.0
   fast     clk_bs            156.3          0.0        5.0          0.0
   fast     clk_d2            438.2          0.0        5.1          0.0
   fast     clk_d4            186.1          0.0        5.1          0.0

Detailed routing at twelve threads and 24 to 28 GB: 14,252 violations
after the first iteration (13 minutes; C1: 17,696 after 22.5 minutes at
eight threads), then 1,029, 483, 93, 32, 32, 23 and 12. From the seventh
iteration on the same 12 markers stayed, all of one kind on one net:

.. code-block:: text

   violation type: Rect Only
           srcs: net:clk_bs_trunk_0
           bbox = (23.5680, 82.8690) - (23.5920, 82.8960) on Layer M5

They sit at four bends of the first trunk net, whose double-width rule
makes the wire and its via landings join into shapes that are not
rectangles. The router would have gone on to its 64th iteration without
removing them, so the run was stopped after the eleventh, and the rule
was changed to double spacing only (commit f97c4ce). C3 repeats the tree
and routing with it.

4 Routing and GDS (C3)
======================

C3 repeated the tree (identical: 5,641 hold buffers, the same balance) and
global routing (identical table), and detailed routing then converged in
seven iterations, 39.7 minutes at twelve threads, 28.0 GB at its peak:

.. code-block:: text

   Number of violations: 14134, 919, 374, 42, 18, 2, 0

``make finish`` (fill, extraction, final report, GDS) took 6 minutes.
The flow's own report on the extracted parasitics, both corners loaded
(``reports/.../6_route_clocks.rpt``):

.. code-block:: text

   slow     clk_bs             16.7          0.0       16.1          0.0
   slow     clk_d2            162.8          0.0       25.1          0.0
   slow     clk_d4             55.8          0.0       23.3          0.0
   fast     clk_bs            144.8          0.0       -5.2        -10.5
   fast     clk_d4_out       1291.9          0.0       -8.8        -47.0

5 Clock table on the routed layout (C3)
=======================================

``make clock-table-ss`` and ``clock-table-ff`` on ``6_final.odb`` with
its extracted parasitics, one corner per session:

.. code-block:: text

   SS  clk_bs          6028     84.5    324.6    403.8    350  OVER
   SS  clk_d2          1937    358.4    368.1    400.0    420  ok
   SS  clk_d4          2142    347.1    358.3    388.4    420  ok
   SS  clk_d4_out         1    318.0    318.0    318.0    420  ok
   SS  clk_bs              37810     70.3     80  ok
   SS  clk_bs/clk_d2         480     75.7     80  ok
   SS  clk_bs/clk_d4          19     62.2     80  ok
   SS  spread of means 43.5 ok
   FF  PASS: every insertion and skew figure within its cap at FF
       (clk_bs 265.9, clk_d2 249.5, clk_d4 254.8, clk_d4_out 203.4 ps;
       worst pair skew 47.7 ps)

Only the clk_bs maximum misses, by 53.8 ps (section 2).

6 Full sign-off run (C3)
========================

``signoff run signoff/uaru_dbf.toml --record -j 8`` on C3's layout
(layout variant base, RTL commit d1562c0), 23 minutes:

.. code-block:: text

   SIGNOFF FAIL uaru_dbf (not signed off): 24 passed; failed: ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage (lines 99.3%, branches 99.0%),
mutants (100% and 95%), gatesim (22 of 22 on the routed netlist), size,
equiv, rtl, structure, crossings, placement, macros, grid, routing (0
router violations), drc (0 violations on 94 of 468 windows, the tool's
sample), lvs (the kit has no LVS deck: metal and vias traced to the
cells' pins), corners, parasitics, sdc, constrained, exceptions, goals and
power (55.0 mW at TT on the workload, 30.3 mW of it the macros' stated
power). The misses, in the tool's lines:

.. code-block:: text

   fail drop/VDD: 3.4954 % (at most 3), 24.5 mV at u_wt1.u_sram.u_ram_clk_buf (76.95, 168.21)
   fail drop/VSS: 3.1987 % (at most 3), 22.4 mV at u_cap0.u_sram.u_ram (87.794, 22.944)
   fail hold/func/FF: -0.003708 ns (at least 0), scan_in[2] to u_beam1.g_half[0].group_q[65]$_DFF_P_/SI; 2 of 22309 endpoints miss
   fail hold/shift/SS: -0.035298 ns (at least 0), u_hs_bs.req_toggle$_SDFFE_PP0P_/QN to u_hs_bs.u_sync_req.stage1$_DFF_P_/D; 9 of 22330 endpoints miss
   fail hold/shift/TT: -0.040119 ns (at least 0), ...; 13 of 22330 endpoints miss
   fail hold/shift/FF: -0.046271 ns (at least 0), ...; 23 of 22330 endpoints miss
   fail port_skew/func/SS/clk_bs: 0.23696 ns (at most 0.041667), u_clkgen.div_d2$_SDFF_PP1_/CLK at 0.06536, mean 0.3023; 1 of 71 port registers over
   fail slew/func/SS: 10620 pins over; worst u_apb.pending_next[27]$_SDFFE_PN0P_/SE 546.9 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[7], scan_in[8]

Diagnosis and fixes:

- IR: the drop is spread over the whole north half (VDD) and south half
  (VSS), not at one spot, and each bump fed one point of one 1.6 um M9
  strap. With each bump taken as a 16 um pad joined to its strap at five
  points (``flow/scripts/bump_sources.tcl``), ``signoff --only power,ir``
  on the same layout read 2.02% on VDD and 1.89% on VSS and passed.
- Slew: the scan enable is held by case analysis in both modes, so no
  repair saw its net, and it reached 10,600 SE pins unbuffered. Shift hold:
  in shift mode the pclk tree, fed from clk_bs through its test
  multiplexer, arrives about 90 ps before the clk_bs leaves, and the
  paths from pclk registers into clk_bs registers, which are asynchronous
  crossings in functional mode, miss hold. Port skew: scan chain 12 ends
  on the divider flop ``u_clkgen.div_d2`` on the early tap, so
  ``scan_out[12]`` launches 237 ps before the mean. Port buffers: the two
  scan inputs whose first flop needed no hold buffer have none.
- Fixes (commits a77f547 and 74c2240): ``flow/scripts/scan_repairs.tcl``
  builds the scan enable tree with the case analysis lifted, puts a
  buffer at every switching input that has none, and puts a high-level
  lockup latch on a balanced clk_bs leaf before any scan output whose last
  register is on the early tap. It runs after the clock tree in the flow
  and again in the timing ECO (``flow/scripts/eco.tcl``), which repairs
  hold in the mode it is given and routes the changed nets again.

The first ECO on C3 (functional mode) stopped in detailed routing with
``[ERROR DRT-1231] Pin u_wt2.strobe_read$_SDFF_PN0_/SI does not have
access point``, on a net that the ECO had not touched; the ECO now also
takes the wires off the nets of every cell within 0.5 um of a new or
changed one. C3 was not taken further, because the four-state reset
simulation of its routed netlist found the divider fault that commit
7cd783f fixes in the RTL (design review, R6).

Own checks on C3's layout: ``make vt-share-final`` 10.21% SLVT of 65,565
instances (pass); ``make check-final`` pass (16 chains of 660 or 661
flops, every pin and routing layer in the plan); ``make scan-shift``
pass (16 chains shift zeros, ones and a random pattern);
``make reset4-netlist`` FAIL (beam_valid, clk_d4_out and scan_out unknown
in all 415 samples).

7 Run C4: the fixed RTL to GDS, then the timing ECO
===================================================

C4 runs the whole flow on RTL commit 7cd783f (the divider gate fix) with
the scan repairs after the tree (commits 74c2240 and, for the ECO's second
round, e7eff4e), in its own work folder at the same thread counts: ``make
place``, ``cts``, ``route``, ``finish``, then ``make layout`` (timing ECO
in functional mode, variant ``eco_func``, then in shift mode, variant
``eco``).

Placement P8: clk_bs -29.7 ps on 2 paths (``scan_out[8]`` and table 3),
64,750 cells, 52.3% utilization, 9.2% SLVT.

Clock tree, balance at SS (mean leaf latency):

.. code-block:: text

   Balance targets: clk_bs 352.9 ps, clk_d2 and clk_d4 392.9 ps
   Balance round 1: clk_bs 307.0 clk_d2 358.8 clk_d4 392.9 ps
   Balanced: clk_bs 372.2 clk_d2 402.8 clk_d4 392.9 ps

Two delay buffers gave clk_bs 65 ps where 46 ps were wanted: the balance
moves in steps of one BUFx4 (about 32 ps), so clk_bs ended 19 ps late.
The scan repairs after the tree built the scan enable tree (1,061 buffers
in 5 nets), buffered 15 scan inputs and put ``scan_lockup_end_12`` before
``scan_out[12]``, whose chain ends on ``u_clkgen.u_sync_div.q`` on the
early tap in this placement. Hold repair: 1,206 endpoints, 5,308 buffers.

Global routing had no overflow, and detailed routing converged in five
iterations, 26.9 minutes at twelve threads, 27.0 GB:

.. code-block:: text

   Number of violations: 12442, 854, 212, 7, 0

``signoff --only slack,clocks,electrical`` on this layout before the ECO
(variant base): slew 1.3 ns on the test mode net at the clock
multiplexers (144 pins; held by case analysis like the scan enable, so
``scan_repairs.tcl`` now lifts every held port, commit e7eff4e); hold
func -0.4 / -11.5 / -16.8 ps at SS / TT / FF on 1 / 4 / 10 scan-input
paths; hold shift -48.1 / -60.4 / -68.2 ps on 14 / 25 / 43 endpoints,
again pclk registers into clk_bs registers.

The timing ECO, functional mode: 172 hold endpoints, 149 buffers, 155
cells added, 1,236 cells with their neighbours and 2,316 nets routed
again; detailed routing 2,806, 90, 2, 2, 0 violations. Shift mode: the
test mode tree (8 buffers in 3 nets), 96 hold endpoints, 210 buffers,
218 cells added, 1,487 nets routed again.

8 Sign-off of run C4
====================

``signoff run signoff/uaru_dbf.toml --record -D work=build/flow_c4`` on
the layout after both ECO rounds (variant eco), 24 minutes:

.. code-block:: text

   SIGNOFF FAIL uaru_dbf (not signed off): 22 passed; failed: power, parasitics, slack, clocks;
   open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing closed: setup +16.0 / +17.8 / +19.1 ps and hold +18.8 / +11.0 /
+3.8 ps at SS / TT / FF, in both modes; no port register is off its mean.
``slack`` and ``clocks`` failed only because their pending rows from C3
had nothing left to cover. The misses:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst scan_out_buf_14/Y 0.3338 ns (at most 0.32)
   fail SS: 30 of 67261 loaded nets have no or partial parasitics (unrouted or open?): scan_in[7], scan_in[8], scan_port_scan_in[0]5837, ...
   error run: the parasitics do not fit the layout (net scan_port_buf_scan_in\[9\]5852 not found)

The 30 nets are the port buffers inserted after the tree and their nets:
``insert_buffer`` appends a number to the name it is given, and a bracket
before that number leaves the net unnamed in the extracted parasitics,
which also stopped the power run (and so the IR check). Routing found no
open. ``flow/scripts/eco_fixup.tcl`` (``make eco-fixup``) renames such
cells and nets, swaps ``scan_out_buf_14`` to its SLVT twin (same
footprint, no wire changed), and the final report and GDS are made again;
``scan_repairs.tcl`` now gives plain names.

Own checks on C4's layout (``make final-checks``): Vt share 9.72% SLVT
(pass); ``check-final`` pass (16 chains of 659 to 660 flops, 54.2%
utilization); scan shift pass; four-state reset of the netlist FAIL on
``scan_out`` only (unknown in 90 of 90 samples; beam_valid rises at R+74,
22 clk_d4_out edges); clock table FAIL at SS and FF:

.. code-block:: text

   SS  clk_bs          6027     82.7    347.6    440.0    350  OVER
   SS  clk_d2          1937    351.9    362.0    384.9    420  ok
   SS  clk_d4          2142    319.7    351.8    380.8    420  ok
   SS  clk_d4_out         1    311.3    311.3    311.3    420  ok
   SS  clk_bs              37807    260.0     80  OVER   u_clkgen.u_sync_div.q$_DFF_P_/CLK -> scan_lockup_end_12/CLK
   FF  clk_bs              37807    162.5     80  OVER   u_clkgen.u_sync_div.q$_DFF_P_/CLK -> scan_lockup_end_12/CLK

Every other pair is within 50.6 ps at SS and 29.6 ps at FF. The 260 ps
pair is the scan path from the early tap into the chain-end lockup
latch, which is there to take that difference; the clock table counts
the early tap's reset chain among the clk_bs sinks and lists only the
two divider flops apart.

9 Sign-off of run C4 after the fix-up
=====================================

``make eco-fixup`` renamed 30 cells and nets and swapped
``scan_out_buf_14`` to ``BUFx2_ASAP7_75t_SL``; the final report and GDS
were made again. The full run on that layout, 15 minutes at ``-j 10``:

.. code-block:: text

   SIGNOFF PASS uaru_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv``, written by this run): setup +16.0 ps and
hold +3.8 ps at worst over both modes and all corners (func SS / TT / FF
setup +16.0 / +17.8 / +19.1 ps, hold +18.8 / +11.0 / +3.8 ps), IR 1.94% on
VDD (13.6 mV) and 1.79% on VSS, power 55.1 mW at TT on the workload, 66,075
placed cells, 54.2% utilization, 0 router and 0 DRC violations, coverage
99.3% of lines and 99.0% of branches. The own checks on the same layout
(``make final-checks``) gave the results of section 8 again: Vt share,
floorplan and chains and scan shift pass; the clock table (clk_bs 440.0 ps
at SS, the early-tap scan pair 260.0 and 162.5 ps) and the four-state
netlist reset (``scan_out`` unknown) fail and stand in ``signoff/pending``.

10 Own checks on bad inputs
===========================

``make bad-inputs`` on run C4's finished layout (passes when every check
below fails):

.. code-block:: text

   FAIL: SLVT share 40.00% is over the specification's 32%
   FAIL: beam_valid unknown in 415 of 415 samples; clk_d4_out unknown in 415 of 415 samples; beam_valid never rose; clk_d4_out never rose; 429 assertions failed
   break_chain: SI of \u_apb.cap_addr[0]$_SDFFE_PN0P_ (_001815_) tied to 0
   chain 11    660 flops  invert 0  pclk,clk_bs              FAIL  scan_out[11] stuck at 0
   FAIL: 1 of 16 chains do not shift
   2 loads of clk_d4_tree moved behind 12 buffers
   FAIL: 5 figures over their caps at FF

The power-up state ``tests/reset4/powerup_divider.v`` failed on the RTL of
commit d1562c0 (155 lock assertion failures) and passes on 7cd783f.
