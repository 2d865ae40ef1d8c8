..
   ==========================================================================
   hold_buffers.rst
   Hold buffers by class, clock domain and cause
   ==========================================================================

=========================================================
Run record: hold buffers of release 1.1 and release 2.0
=========================================================

1 What was run
==============

Both layouts were taken at the clock tree stage (``4_cts.odb``), whose
last step is the hold repair of ``flow/scripts/post_cts.tcl``. It repairs
with the slow and fast corners loaded in one session, the flow SDC read
against the built tree and ``HOLD_SLACK_MARGIN`` of 5 ps on top of the
SDC's 10 ps of hold uncertainty.

Release 1.1 was built again in a fresh clone at commit 6dcfb03 with
``make cts`` at eight threads (``FLOW_CORES`` 8), in 26 min 33 s. At that
commit ``make cts`` builds release 1.0's RTL, because the capture start
change of release 1.1 was an ECO on the finished layout, so this is the
clock tree stage that release 1.1's layout grew from. Release 2.0 is the
build in ``build/flow``. Its flow and RTL files are the same from commit
7a5f92b to e2839b3. The constraints in ``flow/constraints`` are the same
in both releases.

Each database was analysed with ``checks/hold_buffers.tcl`` in sessions
of two threads, with placement parasitics and clock wires on M5
(``tests/cases/bad_clock_table/clock_rc.tcl``, as the flow estimates them
at this stage) and the Liberty of the Makefile's ``corner_libs``. For
each database there were four sessions, the flow SDC at FF alone, at SS
alone, and at both corners together as the flow repairs, and the shift
SDC at FF. A further FF session ran the repair trial of section 4. For
example, the two-corner session on release 2.0 was the following, where
SS_LIBS and FF_LIBS hold the lists that
``make -s --eval 'libs: ; @echo $(call corner_libs,FF)' libs`` prints for
each corner.

.. code-block:: text

   UARU_FLOW=flow HOLD_BUFFERS_DB=build/flow/results/asap7/uaru_dbf/base/4_cts.odb \
   HOLD_BUFFERS_SDC=flow/constraints/uaru_dbf_flow.sdc HOLD_BUFFERS_CORNERS="slow fast" \
   HOLD_BUFFERS_LIBS_slow="$SS_LIBS" HOLD_BUFFERS_LIBS_fast="$FF_LIBS" \
   HOLD_BUFFERS_RC=tests/cases/bad_clock_table/clock_rc.tcl HOLD_BUFFERS_DUMP=after_two.tsv \
     openroad -exit -no_init -threads 2 checks/hold_buffers.tcl

A one-corner session sets HOLD_BUFFERS_CORNERS to FF or SS and
HOLD_BUFFERS_LIBS_FF or HOLD_BUFFERS_LIBS_SS. A session took 3 to 10 minutes with
one corner and 10 to 20 minutes with two.

The script takes every cell named ``hold<N>``, follows its output through
further hold cells, buffers and inverters to the first other loads, and
follows a load in logic to the endpoint of the worst hold path through
it. Each buffer is counted once, with the endpoint among its sinks that
has the least slack without the buffers. The worst hold path of each
endpoint is timed with the buffers, and again after ``remove_buffers`` has
taken out exactly the hold cells. The script stops with a FAIL line on a
missing file, a hold cell that is not a buffer, an unconnected chain, a
sink without a hold path, an unparsed report or path tag, or any other
count of removed cells.

The two-corner session gives the flow's own view. Its worst slack
without the buffers equals the first line of each flow log, at the same
endpoint.

.. code-block:: text

   release 1.1, 4_1_cts.log
   [INFO RSZ-0046] Found 1320 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -134.844 | -57468.270 | u_outport.beam_out[45]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 6303 hold buffers.

   release 2.0, 4_1_cts.log
   [INFO RSZ-0046] Found 2985 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -157.401 | -72568.727 | beam_out[30]
        3450 |      48 |     552 |            0 |    +1.9% |   0.527 |   0.000 | u_hb1_b1_i.even_hist[3]$_DFF_P_/D
        3460 |      48 |       1 |            0 |    +1.9% |   2.956 |   0.000 | beam_out[78]
       final |      48 |      26 |            0 |    +1.9% |   5.001 |   0.000 | u_wt1.weights[252]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 26 hold buffers.

Release 2.0's summary line is wrong. The buffer column of its table falls
back more than once (552 at iteration 3450, 1 at 3460), and the database
holds 3,996 hold cells.

2 Counts
========

Recorded figures, not measured here, are 5,641 hold buffers inserted at
the clock tree step of release 1.0's run C2 (``runs/route.rst``,
section 2) and 6,648 cells named ``hold*`` in release 1.1's finished
layout (``runs/power_baseline.rst``, section 3). Release 2.0 has 4,128
hold cells after global routing and in the finished layout of variant
``base`` (3,996 at the tree, 132 more at global routing), counted by
name only.

The hold cells at the clock tree stage are given below by sink class and
by launch and capture clock, from the two-corner sessions. A clock marked
fall is a register on the falling edge.

============================================ ============== ============== ============== ==============
Class, launch to capture                     Release 1.1    Release 1.1    Release 2.0    Release 2.0
                                             cells          area (um2)     cells          area (um2)
============================================ ============== ============== ============== ==============
Flop D, clk_bs to clk_d2                     2,113          154.04         668            68.18
Flop D, clk_d2 to clk_d4                     2,629          191.65         890            90.83
Flop D, clk_bs to clk_bs                     3              0.22           308            31.43
Flop D, ``elem_in`` ports to clk_bs          146            10.64          33             3.37
Flop D, other crossings                      33             2.41           9              0.92
Output ports, clk_d4 to ``clk_d4_out``       750            54.68          430            42.49
Scan input, clk_bs                           344            25.08          1,289          131.55
Scan input, clk_bs fall                      132            9.62           283            28.88
Scan input, clk_d2, clk_d4, pclk             84             6.12           68             6.94
Scan input, from ``scan_in`` ports           61             4.45           17             1.74
Lockup latch                                 8              0.58           1              0.10
Total                                        6,303          459.49         3,996          406.43
============================================ ============== ============== ============== ==============

Release 1.1's hold cells are all BUFx2_ASAP7_75t_R, because its
``DONT_USE_CELLS`` bars every fractional-drive cell. Release 2.0's are
3,948 HB4xp67_ASAP7_75t_R (0.102 um2 each) and 48 BUFx2_ASAP7_75t_R
(0.073 um2), the latter all on the output ports. No SRAM input and no
clock gate has a hold cell in either release. In release 1.1, 150 cells
serve endpoints of more than one class, and in release 2.0, 380. The
one-corner sessions of the flow SDC move at most 23 cells between rows.

3 Cause
=======

The medians of the worst hold path of the main groups without their
buffers are given below, at FF alone and in the two-corner session. Skew
is the capture clock's late arrival less the launch clock's early
arrival less pessimism removal, so it includes the 5% early and late
derates of the clock paths. The data delay runs from the launch clock
pin, and the repair target is +5 ps.

================================= ====== ========= ========= ========= ========= ========
Group                             Ends   Slack FF  Skew FF   Slack     Skew      Data FF
                                                             both      both
================================= ====== ========= ========= ========= ========= ========
1.1 flop D, clk_bs to clk_d2      224    -15.4     41.1      -86.5     120.3     41.4
1.1 flop D, clk_d2 to clk_d4      256    -21.7     48.8      -102.5    129.6     42.6
1.1 output ports                  129    +84.8     -18.7     -58.9     125.0     71.5
1.1 scan input, clk_bs            363    +2.4      14.6      +2.4      14.6      32.0
2.0 flop D, clk_bs to clk_d2      225    -13.7     40.7      -84.7     116.8     41.1
2.0 flop D, clk_d2 to clk_d4      256    -27.2     55.3      -108.8    136.9     42.1
2.0 output ports                  129    +79.0     21.3      -107.5    207.8     108.7
2.0 scan input, clk_bs            1,340  -3.2      18.9      -3.2      19.1      31.8
2.0 flop D, clk_bs to clk_bs      803    +2.9      19.5      +2.9      19.5      39.1
================================= ====== ========= ========= ========= ========= ========

Three causes account for the buffers. The first is the flow's two-corner
repair. With both corners in one session, a divided clock takes the slow
corner's latency up to its divider at the fast corner too (``signoff help
closing``, section Every kit). At FF the clk_bs to clk_d2 and clk_d2 to
clk_d4 crossings then show 117 to 137 ps of skew where FF alone shows 41
to 55 ps, and the output ports, timed against ``clk_d4_out``, show 125 to
208 ps. Every output port passes without any buffer at FF alone (worst
+63.1 ps in release 1.1 and +29.1 ps in release 2.0) and at SS alone
(+122.4 and +47.2 ps). With their buffers, the least slack of the two
crossings is 35 to 88 ps at FF alone and 194 to 228 ps at SS alone,
against the target of 5 ps. These groups hold 5,492
of release 1.1's 6,303 cells (87%) and 1,988 of release 2.0's 3,996
(50%).

The second is the designed lead of clk_bs over the divided trees
(specification, section 6.3). The crossings are single register to
register hops into the halfband inputs with 42 ps of data delay at FF,
so they miss even at FF alone. In release 1.1, 220 of 224 and 251 of 256
endpoints miss there, and in release 2.0, 220 of 225 and 255 of 256, by
medians of 19 to 32 ps. All of them would pass at zero skew.

The third is the scan hops and direct transfers within clk_bs. A hop
from QN through the chain's inverter to SI has about 32 ps of data delay
at FF, against about 7 ps of hold time, 10 ps of uncertainty and 15 to
19 ps of skew. No endpoint fails from a short path alone. In release
2.0's two-corner session, all 1,325 clk_bs scan inputs that miss would
pass at zero skew, and 822 of them without the uncertainty as well. The
growth from release 1.1 comes from the weight tables, which went from
298 to 1,224 repaired scan inputs and from none to 575 repaired
``read_row`` to ``weights`` transfers (535 of them miss without their
buffers). Their banks are on twelve gated
trees of their own, and the bank flops lost their hold multiplexer
(specification, section 15.3), so ``weights`` now takes ``read_row``
directly at a median skew of 20 ps. Release 1.1 had 577 repaired scan
inputs in all, with 621 cells. This does not agree with the
specification, section 15.4, which puts nearly all of release 1.1's hold
cells on scan inputs.

In shift mode at FF, release 1.1's divided crossings carry one clock, and
281 of its 977 flop D endpoints miss without the buffers. Release 2.0
misses shift hold at 4_cts by up to -15.2 ps even with its buffers, which
the timing ECO is there to repair (design review, finding K7).

4 Repair trial
==============

The FF session repaired hold again on each database without its hold
cells, at FF alone, with ``repair_timing -hold -hold_margin 5
-max_buffer_percent 30`` and each release's own ``DONT_USE_CELLS``. Its
results are given below.

============= =============================== =========================== =============
Release       Flow, both corners (cells)      Trial, FF alone (cells)     Trial area
                                                                          (um2)
============= =============================== =========================== =============
1.1           6,303 BUFx2                     2,005 BUFx2                 146.16
2.0           3,996 (3,948 HB4xp67)           2,528 HB4xp67               258.01
============= =============================== =========================== =============

Both trials end at +5.0 ps of worst hold slack at FF. They were not
timed at SS afterwards, and the trial is a scratch edit in the session
only. The database is not written.

5 Not done
==========

The following were not done or not checked.

* The final layout after the timing ECO rounds
  (``results/asap7/uaru_dbf/eco/6_final.odb``) did not exist when this
  record was written, so its hold cells were not counted. The base
  variant's count is by name only, with no analysis.
* Release 1.1's finished layout was not rebuilt, so the 6,648 cells of
  section 2 were not classified. The 345 cells between 6,303 and 6,648
  come from global routing, the two ECO rounds and the capture start ECO,
  which were not measured apart.
* Only endpoints that carry hold cells were timed. The scan hops of
  release 1.1 that needed no buffer, and so its skew on the weight tables'
  chains, were not measured.
* Parasitics are the placement estimate of the clock tree stage. No
  extracted parasitics were used.
* Repair trials at SS alone and with both corners were not run, and the
  trials' buffers were not timed at the other corner.
* The first shift-mode session on release 2.0 crashed (signal 11, in a
  latch check) while reading the shift SDC with the clock gates closed.
  The script now opens them before reading it, as its comments say, and
  the shift sessions above ran with that change. Release 1.1 has no clock
  gate that it opens.
