..
   ==========================================================================
   release_1_1.rst
   Runs R3 and R4: release 1.0 and release 1.1 from one fresh clone
   ==========================================================================

==============================================
Run record: release 1.1 (runs R3 and R4)
==============================================

1 What was run
==============

One fresh clone with an empty ``build/`` (15 cores, 48 GiB, ``signoff``
1.6d), in three steps without a stop:

#. Run R3, release 1.0: ``make signoff`` from 03:25 to 06:04 UTC (159
   minutes, exit status 0): synthesis, floorplan, placement, scan, clock
   tree, routing, fill, GDS, both timing ECO rounds (eco_func, eco),
   ``make views``, ``signoff run signoff/uaru_dbf.toml`` and ``make
   final-checks``. The clone was made at commit 72441f0 and
   fast-forwarded to 6dcfb03 while the layout and views were being built.
   The commits in between change the capture start ECO's scripts and views,
   the records and the documents; none of them changes a file that the
   release 1.0 layout, its views or its sign-off configuration reads, and
   ``signoff/pending`` and ``runs/signoff.csv`` were already at their
   6dcfb03 content when the sign-off run started.
#. Run R4, release 1.1: ``make cap-start`` at commit 6dcfb03 from 05:45
   UTC, beside R3's final checks: the patched sources, their synthesis,
   the ECO on R3's finished layout (logic edits, scan twin, placement in
   filler space, scan join, routing of the changed nets on eight threads),
   ``make cap-start-frozen``, ``make cap-start-views``, ``signoff run
   signoff/uaru_dbf_cap_start.toml`` and the own checks on the ECO layout.
#. Then ``signoff run signoff/uaru_dbf_cap_start.toml --release --out
   build/signoff/cap_start_release`` on R4's build, beside R4's own checks.

2 Release 1.0 (run R3)
======================

The sign-off run printed:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uaru_dbf: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal runs R1 and R2 (setup +18.0 ps, hold +3.1 ps, power
56.036 mW, 59,602 synthesis cells), and the rebuilt LEF and Liberty are
byte-identical to the committed ``views/``. Every own check of ``make
final-checks`` passed, with R2's figures: clock table at SS 345.6, 362.7,
392.2 and 342.5 ps (clk_bs, clk_d2, clk_d4, clk_d4_out), at FF 234.7,
237.6, 261.5 and 220.3 ps; worst crossing pair 52.4 / 40.2 ps (SS / FF);
shift-mode pairs 59.6 / 43.5 ps; latency comparison on 10,562 pins within
0.000 ps; abstract check at SS and FF, scan shift, four-state reset, Vt
share 9.83%, floorplan and scan check all passing.

3 Release 1.1 (run R4)
======================

``make cap-start`` took 75 minutes, exit status 0. The ECO log repeats run
F3's lines: 47 synthesized cells and three branch buffers placed in filler
space, the new register ``u_apb.command[7]`` as SDFHx1 at 160.056,
89.370 um, joined between ``u_apb.stage[2][22]`` and
``u_apb.u_sync_cap.q[2]`` on chain 10, 125 nets routed again, and detailed
routing with 435, 38, 30, 8, 8 and 0 violations (18.5 minutes, peak
30.5 GB). ``make cap-start-frozen`` found the generated ``[frozen]`` table
equal to the committed one, and the chain file equals run F3's.

The sign-off run of ``make cap-start`` and the ``--release`` run each
printed (the second in 10.4 minutes, exit status 0):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 213 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uaru_dbf_cap_start: 31 passed; not applicable: antenna, levels, faults

The record check compared each run with run F3's row in
``runs/signoff.csv``, and the rebuilt check found the committed release 1.1
LEF and Liberty (``views/cap_start/``) equal to the views just built. The
ECO's figures (sign-off's ``frozen``, against R3's finished database):

=================================== =========== ==========
Figure                              Bound       R4
=================================== =========== ==========
cells added                         55          50
cells removed                       --          32
cells moved                         0           0
cells resized                       --          0
nets rerouted                       236         169
setup slack, worst (ps)             0           +18.1
hold slack, worst (ps)              0           +3.1
=================================== =========== ==========

Own checks of ``make cap-start-checks`` (all passed, equal to run F3):

=============================== ======= ============= =============
Figure (ps)                     Cap     R4 SS         R4 FF
=============================== ======= ============= =============
clk_bs latest sink              350     345.8         234.7
clk_d2 latest sink              420     363.3         237.9
clk_d4 latest sink              420     392.8         261.8
clk_d4_out                      420     343.1         220.6
worst crossing pair             80      53.2          40.7
cross-ratio arrival spread      80      54.6          35.6
shift-mode pairs                80      59.8          43.6
=============================== ======= ============= =============

Each clock figure lies within 2 ps of run R1's (SS +0.2 to +0.6 ps, FF 0
to +0.3 ps; ``runs/eco_cap_start.rst``, section 6). The floorplan and scan
check passed with 10,529 scan flops in 16 chains of 658 to 659 flops; scan
shift, the four-state reset with ``scan_out``, Vt share (9.82%), the
abstract check at SS and FF on the rebuilt views and the latency comparison
on 10,563 pins (worst 0.001 ps) passed.

Not run in R4: ``make bad-inputs``, ``ir-block`` and ``grid-trial`` on the
ECO layout (``make bad-inputs`` ran on run F3's equal layout and each check
failed on its bad input).
