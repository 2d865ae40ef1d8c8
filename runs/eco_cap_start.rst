..
   ==========================================================================
   eco_cap_start.rst
   Runs F1 and F2: the capture start ECO on release 1.0's layout
   ==========================================================================

==============================================
Run record: capture start ECO (runs F1 and F2)
==============================================

1 What was run
==============

Run R2 rebuilt release 1.0 first: ``make signoff`` of commit 2cca203 (the
release 1.0 design, flow and configuration) in a clone with an empty
``build/``, exit status 0. Its sign-off run printed SIGNOFF PASS with the
record check passing, and every figure equals run R1's: setup +18.0 ps,
hold +3.1 ps, power 56.0 mW, 67,568 placed cells, the same clock table
(clk_bs 345.6, clk_d4_out 342.5 ps at SS; 234.7 and 220.3 ps at FF).

Runs F1 and F2 are ``make cap-start-layout`` on R2's finished layout
(``build/flow/results/asap7/uaru_dbf/eco``), F1 at commit 1de3455 and F2
at commit bad7495. Each copies and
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
