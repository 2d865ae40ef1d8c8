..
   ==========================================================================
   power_baseline.rst
   Release 1.1 power by clock, unit and workload phase
   ==========================================================================

====================================================
Run record: release 1.1 power baseline (run R4)
====================================================

1 What was run
==============

Release 1.1 (commit 6dcfb03) was signed off in run R4, whose release run
(``build/signoff/cap_start_release`` of the release 1.1 build, kept
read-only beside this one) reported 56.04 mW. Its power check used
the first mode (func), the typical corner (TT Liberty, ``TT.spef``) and
the bench run named workload (``+test=workload +period_ns=0.83334``).
No ``power.from_ns`` or ``power.to_ns`` is set, so the activity window is
the whole run, 0 to 33,901.432 ns (``workload_ns``). The activity comes
from a zero-delay Verilator run of the final netlist and is set on every
pin (``power/unannotated.txt`` is empty for 229,497 pins). The power
session reads only the ports' drivers and loads from the SDC and defines
no clock, so gated and stopped clocks count as simulated. Each SRAM's
``macro_mw`` from ``signoff/uaru_dbf.limits.toml`` is added on top of its
Liberty power, which gives 15.000 mW stated and 15.282 mW from Liberty.

The breakdown below is the output of

.. code-block:: text

   python3 checks/power_breakdown.py REL11/signoff/cap_start_release \
       REL11/flow/results/asap7/uaru_dbf/cap_start/6_final.v

where REL11 is the build folder of release 1.1 (``make cap-start`` at commit
6dcfb03), which reads ``report.json``, ``power/instances.tsv``, the Liberty list of
``power/power.tcl``, the clocks and case analysis of ``power/mode.sdc``,
the activity and the netlist (8.6 s on one thread). The clock network is
traced from the SDC's clock ports through buffers, inverters, the clock
gate, the test multiplexers and the divider registers, with ``test_mode``
and ``scan_en`` held at 0. The script stops with a FAIL line on a missing
file, a missing report figure, an unparsed line or sums that disagree with
the report, as it does on ``tests/cases/bad_power`` (an ``instances.tsv``
cut inside its fifth line):

.. code-block:: text

   FAIL: tests/cases/bad_power/power/instances.tsv:5: 3 fields, expected 6: _052544_	INVx1_ASAP7_75t_R	8.41569348930

The phase times of section 2 come from the workload test run again on
release 1.1's RTL and bench (commit be28eff, seed 1, the same plusargs)
with a bound monitor in a scratch folder. Its printed times (175.141,
6,425.141 and 33,901.432 ns) equal R4's bench log.

2 Workload
==========

The workload loads 16 rows, streams 2,600 samples with 5 strobes while both
capture buffers record 256 outputs, and then reads 305 capture words over
APB. The bench's 1 ps time precision makes the simulated clk_bs period
0.834 ns, so the cycle counts below use that period. The phases of the
window are given in the table below.

================================== ========== ========== ========== ======== =======
Phase                              From (ns)  To (ns)    Length     clk_bs   Share
                                                         (ns)       cycles
================================== ========== ========== ========== ======== =======
Reset and start-up                 0          175.141    175.1      210      0.5%
Table load, PENDING, arm, wait     175.141    4,216.036  4,040.9    4,845    11.9%
Streaming                          4,216.036  6,425.141  2,209.1    2,649    6.5%
Capture, inside streaming          4,244.392  5,098.408  854.0      1,024    2.5%
Readout of the capture buffers     6,425.141  33,901.432 27,476.3   32,945   81.0%
Window                             0          33,901.432 33,901.4   40,648   100%
================================== ========== ========== ========== ======== =======

Streaming runs from sample 0 (edge 5,055) to eight edges after the last
listed output. ``elem_in`` is zero outside the 2,600 samples, so the
datapath runs on zeros for most of the window, and the 56.04 mW is mostly
the power of running clocks. Readout is one CAP_ADDR write and one
CAP_READ read every 90 ns (nine pclk cycles). The SRAM accesses in the window are listed below, from the
monitor. The last column is the count of cycles with ``ce_in`` high in
sign-off's own activity, which agrees.

======================= ============== ============ =============================== ==========
Access                  Each SRAM      All          Time (ns)                       ce_in
                                                                                    cycles
======================= ============== ============ =============================== ==========
Strobe (table read)     5              20           4,216.870 to 5,924.902, 512
                                                    samples apart
Table write             4              16           366.292 to 3,965.836
TABLE_READ over APB     0              0
Weight table total      9              36                                           9 of
                                                                                    40,648
Capture write           256            512          4,244.392 to 5,095.072, one
                                                    per clk_d4 cycle
Capture read, u_cap0    272            272          6,482.848 to 30,872.344         528 of
                                                                                    10,122
Capture read, u_cap1    33             33           30,962.416 to 33,841.384        289 of
                                                                                    10,122
======================= ============== ============ =============================== ==========

APB carries 471 writes (160 for the table rows, 5 PENDING, 1 CAP_CTRL,
305 CAP_ADDR) and 308 reads (3 STATUS, 305 CAP_READ).

3 Breakdown
===========

Sign-off's own figures are given below. Its groups come from the timer's
clock network (clock), all registers (sequential), the SRAMs with their
stated power (macro) and the rest (combinational).

========================== ========= =======
Figure                     mW        Share
========================== ========= =======
power_mw                   56.037    100%
internal_power_mw          32.667    58.3%
switching_power_mw         7.442     13.3%
leakage_power_mw           0.928     1.7%
Stated SRAMs (macro_mw)    15.000    26.8%
clock_power_mw             6.616     11.8%
sequential_power_mw        13.557    24.2%
combinational_power_mw     5.582     10.0%
macro_power_mw             30.282    54.0%
========================== ========= =======

The script's breakdown of the same total is given below. Every instance is
in one row, and the registers' power is split into their clock pins and the
rest.

=============================== ========= ========= ======= =============================
Group                           Cells     mW        Share   Note
=============================== ========= ========= ======= =============================
SRAMs, stated (``macro_mw``)    6         15.000    26.8%
SRAMs, Liberty                  6         15.282    27.3%   14.508 mW of it is the clk pin
Clock buffers and inverters     952       6.597     11.8%
Clock gate (divider ICG)        1         0.003     0.0%
Clock multiplexers              3         0.003     0.0%
Divider registers               2         0.010     0.0%
Register clock pins             10,563    11.136    19.9%   estimate (section 9)
Registers, rest                 (same)    2.421     4.3%    data, outputs and leakage
Hold buffers (``hold*``)        6,648     0.090     0.2%
Repair buffers                  2,725     1.353     2.4%    place, wire, rebuffer, split,
                                                            load_slew
Port buffers                    259       0.005     0.0%
Other logic                     46,433    4.135     7.4%
Taps, fillers and decaps        115,820   0.000     0.0%
Total                           183,412   56.037    100%
=============================== ========= ========= ======= =============================

The clock tree cells, the register clock pins and the SRAM clk pins
together draw 32.257 mW, 57.6% of the total and 78.6% of the Liberty
power (41.037 mW without the stated part).

4 SRAMs
=======

The weight tables run on clk_bs and the capture buffers on clk_d4. In the
RTL, ``u_wt0`` to ``u_wt3`` take ``clk_bs`` and ``u_cap0`` and ``u_cap1``
take ``clk_d4`` in ``uaru_dbf.sv``, and ``dbf_sram_wt`` and
``dbf_sram_cap`` pass the clock to the macro without a gate. The trace of
the netlist finds the same clocks, through the SRAM clock buffers. The
Liberty of both macros (``fakeram7_256x256.lib``,
``fakeram_256x64.lib``) gives the ``clk`` pin 1.345 pJ on the rising and
on the falling edge with no ``when`` condition, so each clk cycle costs
2.69 pJ whether ``ce_in`` is set or not. At 1.2 GHz that is 3.228 mW per
weight table, and at 300 MHz 0.807 mW per capture buffer. The table below
gives each SRAM's power in the run.

====================== ======= ======== ========= ========= ========= ======== =========
SRAM                   Clock   clk      ce_in     Clk pin   Leakage   Liberty  Total with
                               cycles   cycles    (mW)      (mW)      (mW)     3.0 / 1.5 mW
                                                                               stated
====================== ======= ======== ========= ========= ========= ======== =========
u_wt0 to u_wt3, each   clk_bs  40,648   9         3.225     0.129     3.354    6.354
u_cap0                 clk_d4  10,122   528       0.803     0.129     0.933    2.433
u_cap1                 clk_d4  10,122   289       0.803     0.129     0.932    2.432
All six                                           14.508    0.773     15.282   30.282
====================== ======= ======== ========= ========= ========= ======== =========

Charged only on cycles with ``ce_in`` high, the clk pin energy would be
24 pJ per weight table in the window (0.7 uW), 1.42 nJ for ``u_cap0``
(42 uW) and 0.78 nJ for ``u_cap1`` (23 uW). So 14.44 mW of the 14.51 mW is
charged on cycles without an access, which is 25.8% of the total. Data
and address pins add less than 0.002 mW.

5 Clock network
===============

The trace finds 958 tree cells. Sign-off's clock group holds 961. The
three more are the divider's own next-state gates (``_100483_`` to
``_100485_``), which a divided clock reaches as data, and they are counted
as other logic here. With them the tree cells add up to sign-off's clock
figure of 6.616 mW. The buffers and inverters are split by kind below.
The trace decides which cells are in the tree, and the names only label
them.

=========================== ======= ========= =======
Kind                        Cells   mW        Share
=========================== ======= ========= =======
Leaf buffers                358     4.591     8.2%
Branch buffers              78      0.876     1.6%
Delay padding (``_delay_``) 444     0.824     1.5%
Trunk and root buffers      8       0.107     0.2%
SRAM clock buffers          6       0.095     0.2%
Dummy loads (``clkload*``)  54      0.076     0.1%
Other tree cells            4       0.028     0.0%
=========================== ======= ========= =======

The clock-driven power of each clock is given below. A divider register
counts with the clock it makes.

======= =========== ========= =========== =============== ============= =========
Clock   Tree cells  Tree      Registers   Register clock  SRAM clk      Sum
                    (mW)                  pins (mW, est.) pins (mW)     (mW)
======= =========== ========= =========== =============== ============= =========
clk_bs  713         5.392     6,018       8.853           12.901        27.147
clk_d2  87          0.700     1,936       1.435           0             2.135
clk_d4  130         0.481     2,138       0.790           1.606         2.877
pclk    28          0.040     471         0.058           0             0.098
======= =========== ========= =========== =============== ============= =========

Of the clk_bs registers, 1,064 take the falling edge (the weight tables'
SRAM input registers), and 139 of the clk_d4 registers do (the capture
buffers' SRAM input registers). Five registers are scan lockup latches.

6 Registers by unit
===================

The registers of each unit are given below. The enable-only columns count
the registers whose Yosys type ends in E (``$_DFFE_``, ``$_SDFFE_``,
``$_SDFFCE_``), which load only on an enable.

============= ====== =========== ======== ========= ======= =========== =========
Unit          Flops  Clock pins  Rest     Total     Share   Enable-only Enable-
                     (mW, est.)  (mW)     (mW)              flops       only (mW)
============= ====== =========== ======== ========= ======= =========== =========
u_beam3       661    0.958       0.608    1.566     2.8%    56          0.086
u_hb1_*       1,936  1.435       0.076    1.512     2.7%    256         0.198
u_beam2       582    0.843       0.538    1.381     2.5%    56          0.086
u_beam0       581    0.841       0.538    1.379     2.5%    56          0.086
u_beam1       581    0.841       0.530    1.371     2.4%    56          0.085
u_wt0         820    1.219       0.013    1.232     2.2%    809         1.215
u_wt1         820    1.219       0.013    1.232     2.2%    809         1.215
u_wt2         820    1.219       0.013    1.232     2.2%    809         1.215
u_wt3         820    1.218       0.013    1.232     2.2%    809         1.215
u_hb2_*       1,816  0.673       0.041    0.714     1.3%    0           0
u_frontend    163    0.243       0.014    0.257     0.5%    0           0
u_bs_regs     83     0.124       0.002    0.126     0.2%    65          0.099
u_clkgen      75     0.109       0.011    0.121     0.2%    12          0.024
u_apb         464    0.057       0.003    0.060     0.1%    410         0.053
u_outport     129    0.048       0.003    0.051     0.1%    0           0
u_cap0        74     0.027       0.001    0.028     0.0%    64          0.024
u_cap1        65     0.024       0.001    0.024     0.0%    64          0.024
u_capctl      47     0.017       0.001    0.017     0.0%    43          0.016
u_captrig     7      0.011       0.000    0.011     0.0%    7           0.011
u_hs_bs       7      0.006       0.000    0.006     0.0%    2           0.002
Top level     5      0.003       0.000    0.003     0.0%    0           0
u_hs_d4       7      0.002       0.000    0.002     0.0%    2           0.001
Total         10,563 11.136      2.421    13.557    24.2%   4,385       5.654
============= ====== =========== ======== ========= ======= =========== =========

The weight tables' registers draw 98.9% of their power at the clock pins,
because they load only at strobes and row writes.

7 Enable-only banks
===================

For planning, the banks that load only on an enable are listed below with
their enable in the RTL and their loads in the window. The loads follow
from the access counts of section 2 and the RTL, and were not counted in
simulation.

=========================== ========= ========= ================================= ================ ======== =======
Bank                        Flops     Clock,    Enable (RTL)                      Loads in window  mW       Share
                                      edge
=========================== ========= ========= ================================= ================ ======== =======
``u_wtN.sram_wdata``        4 x 256   clk_bs    ``write_load[q]``, one per        4 each           1.545    2.76%
                                      fall      64-bit quarter
``u_wtN.read_row``          4 x 256   clk_bs    ``strobe_read``                   5 each           1.534    2.74%
                                      rise
``u_wtN.weights``           4 x 256   clk_bs    ``strobe_load``                   5 each           1.532    2.73%
                                      rise
``u_beamN.pair_*``          16 x 14   clk_bs    ``pair_en``                       every second     0.342    0.61%
                                      rise                                        clk_bs edge
``u_wtN.read_word``         4 x 32    clk_bs    ``access_issued &&                0                0.196    0.35%
                                      rise      !access_write``
``u_hb1_*.y_even, y_odd``   16 x 16   clk_d2    ``pair_sel``                      once per clk_d4  0.193    0.34%
                                      rise                                        cycle
``u_bs_regs.pending_state`` 32        clk_bs    ``request`` with CMD_PENDING      5                0.049    0.09%
                                      rise
``u_capN.sram_wdata``       2 x 64    clk_d4    ``write``                         256 each         0.048    0.09%
                                      fall
``u_wtN.sram_addr``         4 x 8     clk_bs    ``strobe || launch``              9 each           0.048    0.09%
                                      fall
``u_apb.stage``             8 x 32    pclk      ``write_done && sel_stage``, one  16 per word      0.033    0.06%
                                      rise      per word
``u_bs_regs.count_hold``    16        clk_bs    ``request`` with CMD_COUNT        0                0.024    0.04%
                                      rise
``u_bs_regs.strobe_count``  16        clk_bs    ``strobe``                        5                0.024    0.04%
                                      rise
Other 30 banks              225       various                                                      0.086    0.15%
Total, 88 banks             4,385                                                                  5.654    10.1%
=========================== ========= ========= ================================= ================ ======== =======

In each bank nearly all of the power is clock-pin power (the script lists
each of the 88 banks with its clock-pin part). The three 256-bit banks of
each weight table load 4 or 5 times in 40,648 clk_bs cycles, and the
twelve of them draw 4.61 mW.

8 Leakage by threshold voltage
==============================

The leakage of each threshold voltage, by the cell name's suffix, is given
below.

======= ======== ========= =======
Vt      Cells    mW        Share
======= ======== ========= =======
SRAM    6        0.773     83.3%
SLVT    6,640    0.115     12.4%
LVT     13,766   0.033     3.6%
RVT     47,180   0.006     0.7%
Total   67,592   0.928     100%
======= ======== ========= =======

9 Estimates and open points
===========================

The register clock-pin power is an estimate. It takes the Liberty CLK pin
``internal_power`` of each register at a 20 ps slew, weights each group by
its ``when`` state from the activity's duty cycles (pins taken as
independent) and multiplies by the pin's transition rate in the activity.
On the 316 registers whose data and output pins never toggle, where
sign-off's internal power is clock-pin power alone, the estimate reads
0.388 mW against 0.392 mW (-1.2%). Without the activity file the script
falls back to the SDC periods and duty cycles of 0.5, which on this run
gives 10.332 mW.

The following were not determined:

* The power of each phase. Sign-off gives one window, and no run with
  ``power.from_ns`` and ``power.to_ns`` was made.
* The loads of the enable-only banks were derived from the bench's access
  counts and the RTL, not counted in simulation.
* Glitch power, which the zero-delay activity leaves out.
* Whether the stated ``macro_mw`` is meant to include the Liberty clock
  power. Sign-off adds both, so each weight table counts 3.0 mW stated and
  3.354 mW from Liberty.
