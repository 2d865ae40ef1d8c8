..
   ==========================================================================
   integration.rst
   Chip integration notes for uaru_dbf
   ==========================================================================

===========================
Uaru-DBF integration notes
===========================

1 Design
========

``uaru_dbf`` is the chip's only beamformer. It sits between the sixteen
sigma-delta modulators on its west side and the channelizer on its east
side, and is delivered as one flat hard block. Its ports are given in the
interface document, section 2, and its structure, floorplan and clocking in
the specification.

2 Views
=======

``make views`` builds every view below from the finished layout into
``build/views/``, and ``make views-commit`` copies the abstract and the
timing models into ``views/``, where they are committed. Sign-off compares
the committed files with the ones it finds built.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Content
   * - Routed database
     - ``build/views/uaru_dbf.odb``
     - OpenROAD database of the finished layout
   * - GDS
     - ``build/views/uaru_dbf.gds``
     - layout with fill. The kit's SRAM macros have no layout, so the six
       macros appear as references only and are filled in by the chip
       assembly from its own memory views.
   * - LEF
     - ``views/uaru_dbf.lef``
     - outline, signal pins on their edges and layers, VDD and VSS on the
       M9 straps, obstructions over M1 to M8
   * - Liberty
     - ``views/uaru_dbf_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model per corner, each written in a session with that corner
       alone and without a driving cell. Every arc starts at a ``clk_bs``
       edge, including the arc to ``clk_d4_out`` and the beam outputs.
   * - Netlist
     - ``build/views/uaru_dbf.v``
     - final Verilog netlist with the scan chains
   * - SPEF
     - ``build/views/uaru_dbf_ss.spef``, ``_tt``, ``_ff``
     - parasitics of the final layout. The kit's extraction rules hold one
       RC corner, so the three files are equal.
   * - SDC
     - ``build/views/uaru_dbf_func.sdc``, ``_shift.sdc``
     - the constraints of each mode in plain SDC, with the port delays'
       reference registers resolved, so that they load without the
       sign-off installation

``make abstract-check`` loads the LEF and each of the SS and FF models into
a small chip that holds only the block, and compares the ``clk_d4_out``
latency and the worst input and output requirement of each port group with
flat timing of the routed block at the same corner. Every figure must agree
within 5 ps. The models hold late delays only, so chip hold on the block's
outputs read from them is optimistic until the margins of section 7 are
applied, and the chip must apply its own check derate to the setup and hold
arcs.

Release 1.1 (the capture start ECO; README, section "Release 1.1") has
views of its own, at commit 6dcfb03: there ``make cap-start-views`` builds
them from the ECO layout into ``build/views_cap_start/``, and
``views/cap_start/`` holds its committed LEF and Liberty. Its LEF equals release 1.0's but for the header
line. Its Liberty differs from release 1.0's at the APB inputs whose decode
the ECO changed: at SS the setup requirement of ``pwdata[1]`` at ``pclk``
changes by up to 180 ps, those of ``paddr`` bits by up to 43 ps, and those
of ``pwrite`` and ``presetn`` by about 2 ps (run F3), all inside the
block's APB input budgets, which sign-off times at every corner. Every
other arc, the clock-to-output arcs of ``beam_out``, ``clk_d4_out`` and
``prdata`` included, moves by less than 1 ps (0.75 ps at most).

3 Clocks
========

``clk_bs`` must come from the chip's sampling PLL root, the same root that
clocks the modulators and the channelizer. The block holds its insertion
delay to 350 ps on ``clk_bs`` and to 420 ps on the divided clocks and
``clk_d4_out``, measured at SS, so that its leaves arrive with those of the
modulator and channelizer trees. The chip's trees are balanced to the
block's mean ``clk_bs`` arrival, which the block's clock table gives. The
input budgets of the block count from that mean arrival (specification,
section 6.5).

``clk_d4_out`` leaves on the east edge with the beam bus. The channelizer
must capture ``beam_out`` and ``beam_valid`` on the rising edge of
``clk_d4_out`` as received, and route the clock alongside the 129 data bits
so that the pair keeps the budget of the specification, section 6.5. The
divider sits inside the block, so the chip SDC defines ``clk_d4_out`` as a
clock generated from ``clk_bs`` at the block's pin.

.. code-block:: tcl

   create_generated_clock -name clk_d4_out -source [get_pins u_dbf/clk_bs] \
       -divide_by 4 [get_pins u_dbf/clk_d4_out]

The Liberty model carries the latency of this clock as its arc from
``clk_bs`` to ``clk_d4_out``, equal to the routed block's insertion delay at
that corner, and the beam outputs as arcs from ``clk_bs``. Every arc is the
bare routed delay from an ideal edge at the ``clk_bs`` pin, with no driving
cell and no derate. The chip adds two terms of its own. Its ``clk_bs``
driver sets the transition at the pin, which the arc takes as ideal, and
its OCV derate applies to the arc. The block's insertion caps of 350 ps on
``clk_bs`` and 420 ps on ``clk_d4_out`` are judged with both terms, as the
block's clock table reads them with a BUFx2 driver and a 5% late derate
(specification, section 6.1). The chip balances the channelizer's capture
tree against ``clk_d4_out`` as the model gives it.

The table below gives the ``clk_d4_out`` figures of the current layout,
run L12. The Liberty arc is the rising arc of the committed model at the
port load of 10 fF. The clock table's figures are those of ``make
clock-table-ss`` and ``make clock-table-ff`` on run L12. The margin is the
cap less the clock table's figure.

====== ================ ================ ========== ===========
Corner Liberty arc (ps) Clock table (ps) Cap (ps)   Margin (ps)
====== ================ ================ ========== ===========
SS     296.7            327.2            420        92.8
TT     228.0            --               420        --
FF     191.3            208.3            420        211.7
====== ================ ================ ========== ===========

With the model, ``beam_out`` is launched from ``clk_bs`` and captured by
``clk_d4_out``, so the chip SDC also needs a multicycle setup of 4 and hold
of 3 (``-start``) from ``clk_bs`` to ``clk_d4_out`` on those outputs. The
phase of ``clk_d4_out`` is set by the sync strobe as the interface document
describes in section 4.

``pclk`` is asynchronous to the other clocks and needs no balancing with
them.

The port budgets that the chip must keep are listed below. An input budget
is the latest arrival after the reference clock's edge at the block's mean
leaf arrival, and an output budget is the external delay that the chip may
spend after the block's pin (specification, section 6.5).

=============================== ========= ================ ============================
Ports                           Edge      Budget (ps)      Reference clock
=============================== ========= ================ ============================
``elem_in[47:0]``               west      input 375        ``clk_bs``
``sync_in``                     west      input 335        ``clk_bs``
``beam_out[127:0]``,            east      output 1650      ``clk_d4_out`` at the pin
``beam_valid``
APB inputs                      north     input 5500       ``pclk``
``prdata``, ``pready``,         north     output 5500      ``pclk``
``pslverr``
``scan_in``, ``scan_out``       south     4000 in shift    ``clk_bs`` as scan clock
``rst_n``, ``presetn``          west,     asynchronous     synchronized inside
                                north
=============================== ========= ================ ============================

4 Resets and sync strobe
========================

``rst_n`` and ``presetn`` are asynchronous and must meet the minimum pulses
of the interface document, sections 6.1 and 6.2. A shorter pulse can leave
a crossing handshake in a state that is taken for a request. The two resets
may be applied separately, and each behaves as the interface document
states.

All 64 chips of a terminal must receive one common sync strobe, and every
chip must capture it at the same ``clk_bs`` edge. The terminal therefore
distributes ``sync_in`` so that it arrives at each chip within that chip's
input budget of the specification, section 6.5, and keeps the sampling
clocks of the chips in phase. The frame that follows rst_n is not aligned
between chips, because each chip's reset synchronizers resolve on their own,
so a strobe must follow every rst_n before the outputs of different chips
are combined. Later strobes spaced by multiples of four cycles leave the
outputs undisturbed.

5 Power
=======

The block has one supply pair, VDD and VSS, with pins on M9 over the whole
top mesh. The specification's static IR limit of 3% per rail covers the
drop from the bumps to the cell rails, and the drops of the chip and the
block add. The limit is therefore divided as below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path
     - Share of the supply
   * - chip: bumps, package, redistribution, and the lateral drop along the
       block's M9 straps between the chip's connections to them
     - 2%
   * - block: M9 straps down to the cell rails
     - 1%
   * - total per rail
     - 3%

The larger share goes to the chip, because its grid carries the current of
every block, and the lateral drop in the top mesh depends on where its bumps
land. The block's share is measured with every M9 strap of each net fed
along its whole length, at points at most 2 um apart, so that no current
runs along M9 and the drop starts at the block's pins (``make ir-block``).
The drops with that feed and with the feed under the bump array of the
specification, section 10, are given below. The power is that of the
sign-off power check on the final netlist, on the bench's sustained
workload, with 3 mW per weight table and 1.5 mW per capture buffer stated
for the SRAMs, whose views carry no power: 55.1 mW on run C4 and 55.9 mW
on run C5 and 56.0 mW on run C6 at TT, 30.3 mW of it the SRAMs' stated power.

================================================= ============ ============ ============
Feed of the supplies                              Run          VDD          VSS
================================================= ============ ============ ============
every M9 strap, at most 2 um apart (block share)  C4           1.24%        0.81%
                                                               (8.7 mV)     (5.7 mV)
every M9 strap, at most 2 um apart (block share)  C5           1.33%        0.90%
                                                               (9.3 mV)     (6.3 mV)
bump array, 50 um apart for each rail             C4           1.94%        1.79%
                                                               (13.6 mV)    (12.5 mV)
bump array, 50 um apart for each rail             C5           2.03%        1.89%
                                                               (14.2 mV)    (13.3 mV)
every M9 strap, at most 2 um apart (block share)  C6           0.91%        0.50%
                                                               (6.4 mV)     (3.5 mV)
bump array, 50 um apart for each rail             C6           1.53%        1.27%
                                                               (10.7 mV)    (8.9 mV)
================================================= ============ ============ ============

Under the bump array the lateral drop in the top mesh reaches 1.0% on VDD
and 1.2% on VSS at single cells (run C4). Of the chip's 2%, about 1.0% on
VDD and 0.8% on VSS are then left for the bumps, package and
redistribution, and a sparser array leaves less. VSS meets the block's
share. On run C5 VDD exceeded it by 0.33%; run C6, with the denser grid
of the specification, section 10 (``runs/ir_share.rst``), meets it on both
rails, with 0.09% to spare on VDD. The block's sign-off check feeds
the supplies under the bump array and judges the drop against the locked
3%.

6 Scan
======

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
with all scan ports, ``test_mode`` and ``scan_en`` on the south edge. Shift
runs at 100 MHz on one scan clock applied at ``clk_bs``, with ``test_mode``
and ``scan_en`` at 1, which bypasses the divided clocks and pclk and holds
the SRAM enables low. Each chain starts with falling-edge flops, so a chip
chain that feeds a ``scan_in`` port from a rising-edge flop on the same scan
clock needs a lockup latch between them. In functional mode ``test_mode``
and ``scan_en`` must be held at 0. The chip leaves test mode with the reset
order of the interface document, section 7.

Each ``scan_out`` is the AND of its chain and ``test_mode``, so it is 0 in
functional mode from power-up on and needs no tie or hold at chip level.
In release 1.0 each chain holds 658 flops. In release 1.1 chain 10 holds
659: the ECO's new register ``u_apb.command[7]`` sits between
``u_apb.stage[2][22]`` and ``u_apb.u_sync_cap.q[2]``. Each release's chain
file (``scan_chains.txt`` beside its finished database) gives the order.
The chains leave out the 31 flops of the clock divider and its reset
synchronizer, which sit on an early clk_bs tap and are bypassed in test
mode. Their faults, about 0.1% of the block's stuck-at fault sites, cannot
be tested through the chains.

7 Chip-level hold
=================

The Liberty models give each output one clock-to-output delay, the late
one, since ``write_timing_model`` writes only the late arrival and an NLDM
arc holds one delay. A chip that times hold with them takes every output
as changing later than it can. The hold arcs of the inputs are written for
an ideal edge at the clock input, while a slower edge at the pin delays
every capture inside the block.

The chip therefore times hold with the margins of the table below. It
subtracts the beam margin from every clock-to-output arc of ``beam_out``
and ``beam_valid``, subtracts the APB margin from those of ``prdata``,
``pready`` and ``pslverr``, and adds the input margin to every hold arc.
The arc of ``clk_d4_out`` is the late latency of the forwarded clock, the
safe side for hold at the channelizer, and takes no margin. The margins
apply to the bare arcs, before the chip's own derate and uncertainty. The
input margin holds for a clock edge at the pin no slower than that of a
BUFx2, the driver of the mode SDC. The chip can apply an output margin as
hold uncertainty between the clocks of those paths, from ``clk_bs`` to
``clk_d4_out`` for the beam outputs and from ``pclk`` to ``pclk`` for the
APB outputs.

The APB outputs need the larger margin because ``prdata`` is a read
multiplexer, whose shortest path is far shorter than its longest.

The table gives the margins and what the ports need, the largest figure
of each group, on the finished layout of run L12 with extracted
parasitics.

====== ====== ====== ====== ====== ====== ======
\      Margin (ps)          Need (ps)
------ -------------------- --------------------
Corner Beam   APB    Inputs Beam   APB    Inputs
====== ====== ====== ====== ====== ====== ======
SS     50     220    10     49.0   142.8  5.5
TT     35     150    5      32.6   90.8   3.5
FF     25     120    5      23.0   86.5   2.6
====== ====== ====== ====== ====== ====== ======

``make hold-margin`` checks the table at each corner, in one OpenROAD
session a corner, on the final layout and the parasitics that the views
were written from. An output needs its Liberty delay less its early
arrival, the largest over its arcs and over the loads of its table. An
input needs its hold requirement with the SDC's driver on the clock
inputs, less that driver's own delay and less its hold arc. The check
fails if a margin is smaller than what its ports need, if the
``clk_d4_out`` arc is below the clock's late latency, or if an arc and a
timing path of the block do not pair up.

8 Spare cells
=============

Sixty groups of spare cells stand on an even grid of 12 by 8 points over
the core, off the macros and their keep-outs, for metal-only ECOs. Each
group holds the cells below and one TIELOx1 cell whose net
(``spare_N_low``) ties every input of the group low, the spare flop's
clock and scan enable included. The gates and tie cells are dont_touch, so
the flow's repair leaves them alone. The spare flops are on no scan chain.

====================== ====== =====================================
Cell                   Count  Use
====================== ====== =====================================
SDFHx1_ASAP7_75t_R     60     scan flop
NAND2x1_ASAP7_75t_R    60     gate
NOR2x1_ASAP7_75t_R     60     gate
INVx2_ASAP7_75t_R      60     inverter
BUFx4f_ASAP7_75t_R     60     buffer
AO22x1_ASAP7_75t_R     60     AND-OR
OAI21x1_ASAP7_75t_R    60     OR-AND-invert
XOR2x1_ASAP7_75t_R     60     exclusive OR
TIELOx1_ASAP7_75t_R    60     input tie
====================== ====== =====================================

The 540 cells are about 0.9% of the block's placed cells. They count in
its area, utilization and leakage. A spare cell is named
``spare_N_I``, where N is the group and I the cell's place in the list
above, and its tie cell ``spare_N_tie``. An ECO that uses a spare cell
disconnects its inputs from the tie net before it connects them.

9 Status
========

The sign-off status of the block, with every target against its measured
figure, is recorded in the README. Until that table shows a full sign-off
run, the views of section 2 are not final, and the insertion delays, the
Liberty figures, the power and the IR drop quoted to the chip come from the
latest run recorded in runs/.
