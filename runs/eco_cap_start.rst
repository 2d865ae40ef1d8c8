..
   ==========================================================================
   eco_cap_start.rst
   Runs F1, F2 and F3: the capture start ECO on release 1.0's layout
   ==========================================================================

=====================================================
Run record: capture start ECO (runs F1, F2 and F3)
=====================================================

1 What was run
==============

Run R2 rebuilt release 1.0 first: ``make signoff`` of commit 2cca203 (the
release 1.0 design, flow and configuration) in a clone with an empty
``build/``, exit status 0. Its sign-off run printed SIGNOFF PASS with the
record check passing, and every figure equals run R1's: setup +18.0 ps,
hold +3.1 ps, power 56.0 mW, 67,568 placed cells, the same clock table
(clk_bs 345.6, clk_d4_out 342.5 ps at SS; 234.7 and 220.3 ps at FF).

Runs F1, F2 and F3 are ``make cap-start-layout`` on R2's finished layout
(``build/flow/results/asap7/uaru_dbf/eco``), F1 at commit 1de3455, F2
at commit bad7495 and F3 at commit 11eedec. Each copies and
patches the sources, synthesizes the patched RTL with the flow's settings,
compares the two synthesized netlists cone by cone, applies the edits to
the finished database, places the new cells in filler space, routes the
changed nets and writes the final report and GDS (layout variant
``cap_start``).

2 Patch
=======

The RTL patch adds 10 lines in three files. Yosys recodes the held command
register one-hot, so the new command code adds one register,
``u_apb.command[7]``. A structural comparison of the two netlists found
3,239 changed cones, because ABC maps the flat design afresh. Run F1
compared cones by 2,048 random vectors with the leaves matched by register
name and found 14 changed endpoints. It missed ``u_apb.command[5]``, whose
new term needs a CAP_CTRL address and ``pwdata[1]`` together, and it reused
nets of other functions that the vectors could not tell apart (section 4).
Run F2 compares exactly: two cones are equal if they are equal cell for
cell, or if they read the same leaves and their truth tables agree over
every leaf value, up to 22 leaves. It found 15 changed endpoints of
11,954:

================================ ====================================
Endpoint                         Change
================================ ====================================
``u_apb.command[7]``             new register (start command)
``u_apb.command[5]``             arm command, now only with START = 0
``u_apb.reply_error``            decode of the commands that cross to clk_d4
``u_apb.state[1]``, ``[2]``      the same decode, for the far-side wait
``u_capctl.running``             set by the start
``u_capctl.count[7:0]``          cleared by the start
``u_capctl.done``                cleared by the start
================================ ====================================

The new cones reuse every existing net whose function is exactly one they
need (same leaves and truth table, up to 22 leaves), so the patch
synthesizes to 47 cells in run F2: 46 gates and the new register (F1: 37).
32 cells of the old cones were left without a load and removed (F1: 47).
The hold buffers of release 1.0 right before ``u_capctl.count[0]`` and
``u_capctl.running`` stay in place and take the new cones. The new
register is a plain DFFHQNx1 as synthesized, on the clock leaf of
``u_apb.command[6]``, and is on no scan chain.

3 Placement and routing of run F1
=================================

Each new cell went to the nearest filler boundary from which filler and
decap cells alone cover its width, counted from the mean position of the
cells on its nets. 71 filler and decap cells were removed under the new
cells and 158 one-site fillers close the gaps they left, so no start cell
moved. The largest distance from a cell's target was 14.7 um
(``eco_cap_start_13``, an OA21 between the APB slave and the capture
control), and 33 of the 37 cells lie within 2 um of theirs.

The wires of the 86 nets whose pins changed were destroyed, the global
router routed them incrementally, and detailed routing ran on eight
threads with every other wire in place. The first attempt ran out of
memory beside another run's sign-off (the kernel's lines):

.. code-block:: text

   Out of memory: Killed process 26944 (openroad.bin) total-vm:31548804kB, anon-rss:30744732kB

The router needs about 30 GB here, as for a full route, so the ECO now
runs with nothing else beside it. The second attempt stopped in the second
iteration on a net that the ECO had not touched:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 311.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_wt2.weights\[212\]$_DFFE_PP_/SI does not have access point

The pin's net (``_002674_``, a scan connection from
``u_wt2.read_row[228]``) was routed when the router started, and the
second iteration ripped it up near the new wires. The router found no
access point for its pin and stopped, as in release 1.0's timing ECOs. Its
wires are now destroyed with the changed nets (``eco/cap_start/access_pins.txt``),
so the router computes its access from the start. The third attempt routed
clean in 17 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 311.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

The flow's own estimate after routing (global-route parasitics on every
net, in place of the extracted ones) read -5,434 ps of setup slack; it
stands in the log only, because the extracted figures below are sign-off's.

4 Sign-off of run F1
====================

``signoff run signoff/uaru_dbf_cap_start.toml`` on run F1 printed SIGNOFF
FAIL with 20 checks passing, among them frozen (0 cells moved), routing,
drc, goals and the bench on the patched RTL. The failures had four causes.

======================================= ======================================================
Sign-off lines (run F1)                 Cause and fix in run F2
======================================= ======================================================
``equiv``: 15 of 10,560 registers'      the random vectors missed ``u_apb.command[5]`` and
next states differ                      matched nets of other functions. Cones are now
                                        compared and reused only when exactly equal
``crossings``: paddr, psel, pwdata[0]   the same false reuse put APB decode nets and
to ``u_capctl.done``; hb2 registers     halfband registers into the new cones
to ``u_apb.command``
``structure``: 17 undriven pins         the sweep removed the drivers of reused nets, since
(``eco_cap_start_15.B`` and more)       it did not count the new cells' loads. It now does
``slack``: -5.84 ns setup,              the false reuse above (a path from the APB inputs
paddr[4] to ``u_capctl.done``           into clk_d4)
``gatesim``, ``power``, ``ir``:         the wrong logic above
APB write of 0x024 gets no pready
``lvs``: one n-well reaches no tap      the sites of the removed cells were left empty.
at 156.87, 70.47 um                     They are now filled
``electrical``: slew 0.363 ns at        a start net now reaching new cells far from its
``eco_cap_start_1/A2`` (limit 0.32)     driver. Such branches now get a BUFx4
``record``: no row for                  the ECO configuration has no recorded figures yet
``uaru_dbf_cap_start``
======================================= ======================================================

5 Run F2
========

Run F2 filled the sites of the 32 removed cells, placed the 47 new cells
and three BUFx4 branch buffers (on ``_052159_``, ``net88`` and
``_010623_``, each a start net whose new load lay more than 20 um from its
driver) in filler space (137 fillers taken out under them, 355 one-site fillers
in the gaps and the holes), with at most 11.7 um from a cell's target, and
routed the 118 changed nets, the three branches and the net of the pin in
``access_pins.txt``. Detailed routing on eight threads took 16.8 minutes,
peak 30.3 GB, with 412, 38, 25, 9, 9 and 0 violations over its iterations,
and stopped on none.

``signoff run signoff/uaru_dbf_cap_start.toml --record`` printed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uaru_dbf_cap_start: 30 passed; not applicable: antenna, levels, faults, record

``signoff run signoff/uaru_dbf_cap_start.toml --release`` on the same
build then printed ``SIGNOFF PASS uaru_dbf_cap_start: 31 passed``, with the
record check passing 17 of 17 items (exit 0).

Figures before (run R2) and after (run F2):

================================== ====================== ======================
Figure                             R2                     F2
================================== ====================== ======================
cells added / removed / moved      --                     50 / 32 / 0
cells resized                      --                     0
nets rerouted                      --                     163
setup slack, worst (ps)            +18.0                  +18.0
hold slack, worst (ps)             +3.1                   +3.2
clk_bs, clk_d2, clk_d4, SS (ps)    345.6, 362.7, 392.2    345.6, 362.7, 392.2
clk_d4_out, SS (ps)                342.5                  342.5
clk_bs, clk_d2, clk_d4, FF (ps)    234.7, 237.6, 261.5    234.7, 237.6, 261.5
clk_d4_out, FF (ps)                220.3                  220.3
worst crossing pair, SS (ps)       52.4                   52.7
cross-ratio spread, SS / FF (ps)   54.0 / 35.3            54.0 / 35.3
shift-mode pairs, SS / FF (ps)     59.6 / 43.5            59.1 / 43.4
Liberty clk_d4_out, SS / FF (ps)   311.2 / 202.7          311.2 / 202.7
================================== ====================== ======================

Own checks on run F2's layout: clock table at SS and FF (pass), shift-mode
pairs (pass), scan shift through the 16 chains (pass), four-state reset of
the netlist (pass), Vt share 9.82% (pass), abstract check at SS and FF on
the rebuilt views (pass), latency comparison on 10,563 pins (pass). The
floorplan and scan check fails on two items, "plain flops" and "chain
file", both for the new register ``u_apb.command[7]``, which is a plain
flop on no chain. That miss stands in ``signoff/pending``.

Not checked: ``make bad-inputs``, ``ir-block`` and ``grid-trial`` on the
ECO layout; the flow's own final report reads -26.1 ps of clk_d4 hold at
the fast corner with both corners loaded, which sign-off, one corner at a
time, does not show; the release run of release 1.1 from a fresh clone.

6 Run F3: the new register on a scan chain
==========================================

Run F2 left the new register ``u_apb.command[7]`` a plain DFFHQNx1 on no
chain, so the floorplan and scan check failed "plain flops" and "chain
file" on its layout. Run F3 (``eco/cap_start/eco.tcl`` of commit 11eedec)
makes the same logic edits, then gives the new register its scan twin
SDFHx1 before placement, and after placement puts it on the chain link in
its own domain (pclk, rising edge) whose detour is shortest. The ECO log:

.. code-block:: text

   ECO scan twin u_apb.command\[7\]$_DFF_P_: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L
   ECO place u_apb.command\[7\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) at 160.056 89.370, 1.6 um from its target, 2 fillers out
   ECO scan join u_apb.command\[7\]$_DFF_P_ between u_apb.stage\[2\]\[22\]$_SDFFCE_PN0P_ and u_apb.u_sync_cap.q\[2\]$_DFF_P_ (port:pclk rise), 0.0 um more chain wire
   ECO nets to route again: 125

The register now sits between ``u_apb.stage[2][22]`` and
``u_apb.u_sync_cap.q[2]`` (the second stage of a synchronizer, so no chain
ends on a first stage) on chain 10, which grows to 659 flops; the other 15
chains keep 658. The link net ``_000700_``, the new QN net and the SE net
``net5311`` (12 loads) joined the nets routed again. The other edits,
placements and branch buffers are run F2's. Detailed routing on eight
threads took 18.7 minutes, peak 30.3 GB, with 435, 38, 30, 8, 8 and 0
violations over its iterations.

``signoff run signoff/uaru_dbf_cap_start.toml --record`` (six cores) on run
F3 printed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uaru_dbf_cap_start: 30 passed; not applicable: antenna, levels, faults, record

Its figures replace run F2's in ``runs/signoff.csv``: timed endpoints
44,950 (F2: 44,948, the new SE and SI pins), cell area 9,856.18 um2
(9,856.11), wire 403,081 um (403,088), setup +18.1 ps, hold +3.05 ps.

================================== ====================== ======================
Figure                             F2                     F3
================================== ====================== ======================
cells added / removed / moved      50 / 32 / 0            50 / 32 / 0
cells resized                      0                      0
nets rerouted                      163                    169
setup slack, worst (ps)            +18.0                  +18.1
hold slack, worst (ps)             +3.2                   +3.1
clk_bs, clk_d2, clk_d4, SS (ps)    345.6, 362.7, 392.2    345.8, 363.3, 392.8
clk_d4_out, SS (ps)                342.5                  343.1
clk_bs, clk_d2, clk_d4, FF (ps)    234.7, 237.6, 261.5    234.7, 237.9, 261.8
clk_d4_out, FF (ps)                220.3                  220.6
worst crossing pair, SS / FF (ps)  52.7 / 40.7            53.2 / 40.7
cross-ratio spread, SS / FF (ps)   54.0 / 35.3            54.6 / 35.6
shift-mode pairs, SS / FF (ps)     59.1 / 43.4            59.8 / 43.6
abstract clk_d4_out, SS / FF (ps)  311.2 / 202.7          311.8 / 203.0
================================== ====================== ======================

The clock figures of F3 lie 0.2 to 0.6 ps above R1's at SS and 0 to 0.3 ps
at FF, within the 2 ps that the ECO allows. The shift is the same at every
sink of a tree, so it sits at the common root. A count of each clock net's
wire segments in R2's, F2's and F3's databases shows that the detailed
router rewired the root nets ``clk_bs_root``, ``clk_bs_tree``,
``clk_bs_fall_tree`` and ``clk_bs_trunk_0`` in both ECO runs (and
``u_clkgen.div_clk`` in F3), besides the leaf of the new sink: it rips up
and reroutes neighbours of the changed nets, clock wires included. In F2
the new root wiring happened to give the same delays; in F3 it adds
0.6 ps at SS. No clock cell or connection changed (``frozen`` clock_tree
passes).

Own checks on run F3's layout (``make`` with ``LAYOUT_VARIANT=cap_start``,
``VIEWS=build/views_cap_start`` and the ECO's sign-off folder): floorplan
and scan check (pass: 10,529 scan flops, 31 plain on the early tap, 16
chains traced, every flop on a chain, 658 to 659 flops, chain file agrees),
scan shift through the 16 chains (pass), four-state reset of the netlist
(pass), Vt share 9.82% (pass), clock table at SS and FF (pass), shift-mode
pairs at SS and FF (pass), abstract check at SS and FF on the rebuilt views
(pass, within 0.2 ps), latency comparison on 10,563 pins at SS and FF in
both clock definitions (pass, worst 0.001 ps). The views of
``make cap-start-views`` on F3 replace F2's in ``views/cap_start/``; the LEF
is unchanged, and the Liberty files differ in area (+0.07 um2) and in
timing values by up to about 0.6 ps.

``make bad-inputs`` with the same variables on run F3's layout: each own
check failed on its bad input (exit 0 overall, 17.9 minutes): Vt share on a
40% SLVT netlist, four-state reset with the divider's clear removed, scan
shift on a broken chain and on an ungated scan_out, clock table and shift
pairs on a 12-stage long branch of the clk_d4 tree, latency comparison on
one pin moved by 2 ps, abstract check on a view written with the driving
cell counted in, and the views' SDC summary with ``/opt/signoff`` hidden.

Not checked on run F3: ``ir-block`` and ``grid-trial`` on the ECO layout;
``signoff run ... --release`` on this build (the release run is made from a
fresh clone).
