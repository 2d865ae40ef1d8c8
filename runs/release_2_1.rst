..
   ==========================================================================
   release_2_1.rst
   Runs L4 to L12: reset and crossing mends laid out again
   ==========================================================================

========================================
Run record: release 2.1 (runs L4 to L12)
========================================

1 What was run
==============

Release 2.1 mends four defects at the resets and the clk_d4 crossing and
lays the block out again with ``make layout`` from synthesis (run L4,
RTL of commit f1126b0, the flow of release 2.0 with the base stages on
twelve threads). The RTL and its tests were checked first, on the RTL
before the mends (commit f4012fc) and after them.

2 Defects, causes and mends
===========================

A crossing access that completed on the edge where STATUS.CORE_RESET first
read 1 ended with ``pslverr`` = 0, because the slave judged the core reset
one edge before its reply and not in the reply. The reply now reads the
core reset at the completing edge (``pslverr`` = 1 and data 0), in every
crossing access.

``beam_valid`` was timed by a count of clk_bs edges since the release,
which held cycles entered too, so strobes that held the counters before
y2[r0] let it rise one output early. The count now takes only the edges on
which the counters advance, once they run.

presetn returned the request toggles to idle, and a clk_d4 receiver whose
clock was held by strobes never saw the pulse, so its acknowledge stayed
at the old toggle and the next request completed at once. The toggles now
keep their state through presetn, and a new crossing access waits until
the previous request on its handshake is acknowledged. Both handshakes
(clk_bs and clk_d4) take the change.

From a power-up state with the counters stopped, the counters did not run
in the first reset, so ``clk_d4_out`` had no edge and its first edge after
the release sampled the power-up value of ``beam_valid``. The reset
sequence now reads ``beam_valid`` back and runs once more from the
counters' cleared state when it is not seen at 0. The divider's reset opens
its gate on extra edges while the counters are stopped, until the divider
stands at its reset value, instead of holding it there, so it keeps step
with the counters in that second run and takes nothing from balanced
registers but its gate enable.

3 Tests
=======

Each defect has a case in ``make resets`` (``tests/resets``), and the
four-state reset check now judges from R (``make reset4``). The table
gives their results on the RTL before and after the mends (runs of this
session, Icarus Verilog).

============================ ================================== ==================================
Case                         RTL of f4012fc                     RTL of f1126b0
============================ ================================== ==================================
crossing_reset               FAIL, 18 of 742 accesses with      PASS, 742 accesses, latest
                             ``pslverr`` = 0 at 3.01 to 3.13    ``pslverr`` = 0 at 2.125 cycles
                             pclk cycles after the fall         after the fall
valid_hold (N1 = 7, 15)      FAIL, first 1 on clk_d4 edge 16    PASS, edges 17 and 19
                             and 18
preset_hold                  FAIL, stale word after 2 wait      PASS, 45 and 47 wait states, word
                             states, no capture start           and start correct
powerup_valid (8 states)     FAIL, R+10 samples 1 or unknown    PASS, R+10 samples 0, first 1
                                                                at F+66
reset4, all-unknown start    FAIL, ``beam_valid`` unknown at    PASS
                             R+10
reset4, forced power-up      FAIL, ``beam_valid`` 1 at R+10     PASS
============================ ================================== ==================================

A patch that brings each defect back into the current RTL makes its case
fail (``tests/cases/bad_resets``, ``tests/cases/bad_reset4``, ``make
bad-inputs``); the six runs were made by hand with the commands of that
target and each exited 1 with its expected failure line. The locked bench,
coverage and mutants pass on the mended RTL (``signoff run
signoff/uaru_dbf.toml --only lock,design,bench,coverage,mutants``: 5
passed).

The crossing case also measures when a TABLE_WRITE cut by rst_n writes its
row. Its report on the mended RTL:

.. code-block:: text

   Outcome                         Trials  Before from      to   After from      to
   pslverr 0, row written              66        0.513   2.125        2.875   4.487
   pslverr 1, row written             114        2.162   4.125        0.025   2.837
   pslverr 1, row not written          32        3.125   4.163       -0.775  -0.013

"Before" counts pclk cycles from the fall of rst_n to the completing edge,
"After" from the setup edge to the fall. The interface description,
section 5.2, states the rule.

Two random power-up states of the first ``powerup_valid`` run cut a
clk_d4 phase to one clk_bs period in the first reset, which the RTL's
clock-phase assertion flagged. The divided domains are in reset then. The
assertion and the crossing assertions now judge from the first release of
rst_n on, and the extra gate edges come only while the counters are
stopped.

4 Layout
========

Run L4 is ``make layout`` on the RTL of f1126b0, from synthesis. Placement
gave 58,685 cells (taps included) at 51.0% utilization, with +10.5 ps of
clk_bs setup slack at SS with ideal clocks.

4.1 Tree stage
--------------

The first tree stage overshot every tree, to a mean of 362.3 ps on clk_bs
and 439.1 ps on clk_d4 at SS. The balance step of ``cts_balance.tcl``
learns each delay cell's delay from its last round. One round read 6.4 ps
for a fine cell, since one cell at each tree head moved the means little,
and the next round, counting with that figure, placed two to four cells
per tree that gave 15.9 ps each. A learned delay now only raises the step,
and the stage was run again from placement. Its leaf table at SS, with
placement parasitics and clock wires on M5 (``4_cts_clocks.rpt``), is
given below beside L2's.

=========================== ====== ========= ========= ========= =========
Tree                        Sinks  L2 mean   L2 max    L4 mean   L4 max
                                   (ps)      (ps)      (ps)      (ps)
=========================== ====== ========= ========= ========= =========
clk_bs_tree                 2,871  333.4     343.7     334.5     346.0
clk_bs_fall_tree            40     335.7     344.2     338.0     346.7
gated trees, each of 256    256    --        347.6     --        359.2
clk_d2                      1,936  361.9     379.9     377.7     392.5
clk_d4                      2,140  404.8     426.0     405.6     427.7
=========================== ====== ========= ========= ========= =========

4.2 Routing
-----------

Global routing had no overflow (15.3% of the resource used), with setup
slack of +11.2 ps on clk_bs and +9.2 ps on clk_d4 at SS and hold slack of
+2.8 ps at FF, both corners loaded and the flow's margins. Detailed
routing on twelve threads took 25 minutes and 27.8 GB and ended with no
violation. The flow's final report of the base layout read -42.3 ps of
setup on clk_bs at SS and -10.0 ps of hold at FF, both corners loaded.

4.3 Timing ECO
--------------

The functional round found 97 clk_bs leaves over 341 ps at SS on the
extracted parasitics. Two of them, in the write tree of ``u_wt3``, had no
delay cell of their own: one read 364.5 ps, 74 um from the tree buffer
ahead of it. The round now takes the rest off the delay cells ahead of
the tree's clock gate, which moves the whole gated tree, and it took off
both (22.7 and 22.1 ps). In all, 103 delay cells came off, 101 of them at
leaves.

The round then repaired hold and setup (181 hold buffers) and routed
2,229 nets again with no violation. The shift round added 54 cells and
routed 226 nets again.

5 Sign-off of L4
================

``make signoff-record`` on L4's finished layout (views, then ``signoff
run signoff/uaru_dbf.toml --record``) printed:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed
   FAIL  crossings    7 of 8 items passed
         fail synchroniser/u_bs_regs.err_flags: u_capctl.done to u_apb.u_sync_cap.stage1[2]:
         stage 1 of 2 (u_apb.u_sync_cap.stage1[2]) must feed one flip-flop of its own clock
         and nothing else, and feeds scan_lockup_6_0, u_apb.u_sync_cap.q[2]
   FAIL  slack        32 of 33 items passed
         fail hold/func/FF: -0.003124 ns (at least 0), elem_in[45] to u_frontend.elem_q[45]$_SDFF_PN0_/D
   SIGNOFF FAIL uaru_dbf (not signed off): 26 passed; failed: crossings, slack, rebuilt

``rebuilt`` compares the committed views with the views built from this
layout, and the committed views are still release 2.0's. ``crossings``
fails because the scan stitching of this placement put a lockup latch
after a synchronizer's first stage: the stitcher keeps first stages off
the ends of chains, but not off the end of a clock domain's run inside a
chain, where a lockup latch follows. ``slack`` misses hold by 3.1 ps on
one element input at FF. Setup slack was +4.0 ps, power 34.384 mW (goal
42.0) and power less the SRAMs 18.542 mW (goal 23.179), and every other
check passed, DRC, LVS, IR and routing included. The recorded figures of
``runs/signoff.csv`` were left at release 2.0's.

The clock table at SS (``make clock-table-ss``) missed three caps, while
FF passed:

.. code-block:: text

   clk_bs          6024    103.4    325.0    342.7    350  ok
   clk_d2          1936    357.7    367.7    380.7    420  ok
   clk_d4          2142    376.4    399.4    422.6    420  OVER
   clk_d4_out         1    443.9    443.9    443.9    420  OVER
   clk_bs/clk_d4          20     93.1     80  OVER   u_captrig.cap_start$_DFFE_PP_/CLK -> u_capctl.done$_SDFFE_PP0P_/CLK

The clk_d4 root buffer drove 152 um of wire to the top buffer of the
``clk_d4_out`` branch, which the tree builder had put next to the port
buffer at the east edge, besides the 72 um to the register tree. Its
output read 214.0 ps at SS and the branch's top buffer 294.7 ps. The
``clk_d4_out`` port buffer is an HB3xp67, like most of the block's output
buffers, which the flow uses at the ports for output hold. The later
clk_d4 tree also widened the crossing skew from clk_bs, whose mean was
325.0 ps against clk_d4's 399.4 ps.

The beam_valid output arc of the built Liberty is slower than release
2.0's (907.9 against 813.1 ps at SS at its first table point), since the
output register now also feeds the reset sequence's read-back register
on a clk_bs leaf.

6 Run L5: timing ECO again on L4's base layout
==============================================

L5 runs both timing ECO rounds again on L4's base layout with the ECO of
commit d3d0b60. Its functional round gives the ``clk_d4_out`` branch a
root buffer of its own beside the clk_d4 root buffer and moves the
branch's top buffer from 250.9, 86.1 um to 174.9, 81.3 um, the middle of
its feeding wire. A moved cell's old nets are now routed again as well.
The clock table at SS of L4 and L5 (``make clock-table-ss``):

============== ====== ========= ========= ========= =========
Figure         Cap    L4 (ps)   L5 (ps)   L5 mean   Result
============== ====== ========= ========= ========= =========
clk_bs         350    342.7     346.0     325.5     ok
clk_d2         420    380.7     380.7     367.7     ok
clk_d4         420    422.6     402.1     376.5     ok
clk_d4_out     420    443.9     432.4     --        OVER
clk_bs/clk_d4  80     93.1      67.0      --        ok
============== ====== ========= ========= ========= =========

At FF every figure is within its cap (clk_d4_out 276.0 ps on L4). The
``clk_d4_out`` path still holds two BUFx12 tree buffers in series, the
second driving only the port buffer, and the HB3xp67 port buffer. Taking
out the second tree buffer was not tried.

7 Sign-off and own checks of L5
===============================

``make views`` and then ``signoff run signoff/uaru_dbf.toml`` on L5
printed:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed
   FAIL  crossings    7 of 8 items passed
   PASS  slack        33 of 33 items passed
   FAIL  record       17 of 18 items passed
         fail synth_cells: 52377, recorded as 53511 (within 1.07e+03)
   SIGNOFF FAIL uaru_dbf (not signed off): 27 passed; failed: crossings, rebuilt, record

``crossings`` fails on the same lockup latch after ``u_apb.u_sync_cap``'s
first stage as on L4, since L5 keeps L4's placement and scan chains.
``rebuilt`` and ``record`` compare with release 2.0's committed views and
recorded figures, which were left as they are. Setup slack was +6.5 ps,
hold slack +4.7 ps, power 34.387 mW and power less the SRAMs 18.544 mW.

The own checks on L5 gave the results below (runs of this session, with
the files of the head).

=================================== ============================================
Check                               Result
=================================== ============================================
``make resets``                     pass, 4 of 4 cases
``make scan-shift``                 pass, 16 chains
``make reset4-netlist``             pass, judged from R+16
``make vt-share-final``             pass, SLVT 12.81%
``make check-final``                pass
``make clock-table-ss``             fail, ``clk_d4_out`` 432.4 ps over 420
``make clock-table-ff``             pass
``make shift-pairs-ss``, ``-ff``    pass, 73.9 and 61.4 ps
``make abstract-check``             pass at SS and FF
``make hold-margin``                fail, north outputs at SS and TT
=================================== ============================================

``make hold-margin`` reported ``prdata[23]`` needing 295.1 ps of hold
margin at SS and 191.7 ps at TT, over the 220 and 150 ps of the
integration notes, section 7. That was not examined further. The
``beam_valid`` output arc of L5's views is 885.0 ps at SS at its first
table point, against release 2.0's 813.1 ps.

``make bad-inputs`` did not run on L5: its prerequisite
``latency-compare-ss`` runs the clock table at SS first, which fails on
``clk_d4_out``, so the latency comparison and every bad input after it
were left out. The bad inputs of the reset checks had been run by hand
(section 3); the others were not run on L5.

8 Run L6: placement again with the stitch fix
=============================================

L6 is ``make layout`` from synthesis with the files of commit 5b313b9
(functional and shift ECO rounds included). Two changes came in: the scan
stitcher keeps a synchronizer's first stage off the end of every run of
one clock domain inside a chain, not only off chain ends (3 stages moved
on L7, 2 on L6), and the flow's SDC asked the APB outputs to arrive
0.7 ns after pclk, less the clock uncertainty, so that timing repair
sizes the read multiplexer's longest path. The timing ECO also gives the
``clk_d4_out`` port the plain clock buffer BUFx4f in place of the hold
buffer HB3xp67 that the flow puts on every output.

Synthesis and floorplan came out equal to L5's, file for file but for the
SDC. With the APB target in the SDC, timing-driven global placement
repaired otherwise (90.573 against 90.632 um2 in its first pass), and
placement and tree differed from there. The tree stage found the latest
clk_bs leaves at 377.5 ps (L5: 322.7 ps): a BUFx16f repeater that
repair had put on a leaf-level net drove eleven leaf buffers spread over
85 um in the north-west, and those leaves came 30 to 50 ps after the
rest. Leaf balance then raised every other leaf towards them and
overshot on the weight tree of ``u_wt2`` to 510.9 ps: the tree builder
had left registers on ``clkbuf_1_0__f_u_wt2.u_gate_weights.gclk``, a
net that also drives leaf buffers, so the balance took it for a leaf
and its eight delay cells delayed the whole tree below it.

The ECO's functional round found 206 clk_bs leaves over 341 ps and took
out 320 delay cells, but the north-west leaves and the ``u_wt2`` weight
tree had none left. The clock table gave:

.. code-block:: text

   SS  clk_bs          6024     95.2    330.9    386.8    350  OVER
   SS  clk_d4_out         1    318.1    318.1    318.1    420  ok
   SS  clk_bs              33408     80.2     80  OVER   u_wt0.sram_wdata[236]$_DFF_N_/CLK -> u_wt0.u_sram.u_ram/clk
   FF  clk_bs              33408     85.9     80  OVER   u_wt1.u_sram.u_ram/clk -> u_wt1.read_row[9]$_DFF_P_/CLK

The port buffer change took ``clk_d4_out`` from 432.4 ps (L5) to
318.1 ps at SS. ``make scan-shift``, ``make vt-share-final`` (SLVT
12.54%) and ``make check-final`` passed. ``make hold-margin`` still fell
short: ``prdata[7]`` needed 315.3 ps at SS and 213.8 ps at TT. Its
longest path at SS (774.1 ps) starts at the core reset synchronizer's
output ``u_apb.u_sync_core.q``, which drives 19 pins with a 212 ps slew,
then a BUFx2 with 18 loads and an OR3; its shortest (398.1 ps) runs from
``u_apb.quick_data[7]`` through the OAI21 that both share. The flow's
target had been met on placement estimates (pclk +43 ps after the tree)
but not after routing, and the ECO repaired against the functional
budget only. ``make signoff-record`` had also run on L6 (views, then ``signoff run
signoff/uaru_dbf.toml --record``) and printed SIGNOFF FAIL, 28 passed,
failed: clocks. ``crossings`` passed with the mended stitching, and
``rebuilt`` and ``slack`` passed (setup +0.3 ps, hold +1.3 ps, power
34.651 mW, power less the SRAMs 18.809 mW). ``clocks`` failed the port
skew of clk_bs at every corner, 42.9 ps at SS against 41.7 ps, at
``u_wt1.strobe`` on the late north-west leaves. Its views and recorded
figures are not kept: the repository's stay release 2.0's.

Three changes followed. The APB target moved from the flow's SDC to the
timing repair after the tree (``post_cts.tcl``), where it cannot move
placement; the ECO's functional round sets a tighter target, 0.55 ns,
for its setup repair on the routed parasitics. Leaf balance still takes
a net that drives both registers and buffers for a leaf; that is listed
as a weakness and was not changed, so that the tree of L5's placement
comes out as before. Whether L5's tree holds such a net was not
checked.

9 Run L7: L5's placement with the mended stitching
==================================================

L7 is ``make layout`` with the files of the head (APB target after the
tree, and in the ECO). Synthesis, floorplan and global placement came
out equal to L5's (the same wire length at every placement pass), the
stitcher moved three first stages off the ends of domain runs, and the
tree stage found the latest clk_bs leaves at 324.7 ps (L5: 322.7 ps).
After the tree, pclk read +43.1 ps of setup slack against the 0.7 ns APB
target on placement estimates.

The functional ECO round stopped twice in detailed routing with DRT-1231
on scan enable pins of nets it had not changed; each pin went into
``flow/eco_access_pins.txt`` and the round was run again. The third run
found 91 clk_bs leaves over 341 ps and took out 104 delay cells, rebuilt
the ``clk_d4_out`` branch and port buffer as in L6, and met the 0.55 ns
APB target with 32 threshold-voltage swaps (23 endpoints, -67.4 ps before).
It finished with setup +24.6 ps and hold -99.5 ps on global-route
estimates of the changed nets, a figure the earlier rounds also showed
before extraction (L5: -72.3 ps). ``make layout`` was then run once more
from the base layout with the same files, and both rounds finished in 36
minutes on twelve threads. The shift round added 44 cells, routed 167
nets again and ended with no routing violation.

The views, ``signoff run signoff/uaru_dbf.toml`` without ``--record``
and the own checks ran on L7's finished layout. Sign-off printed SIGNOFF
FAIL with 28 passed, failed ``rebuilt`` and ``record``, which compare
with the committed views and recorded figures, still release 2.0's.
``clocks``, ``crossings`` and ``slack`` passed (setup +24.0 ps, hold
+4.1 ps, power 34.39 mW, power less the SRAMs 18.548 mW). Two own checks
failed:

.. code-block:: text

   SS  clk_bs          6024    100.5    327.8    355.2    350  OVER
   SS  north   Liberty less early clock to output   34   294.6   220.0  pslverr   SHORT
   TT  north   Liberty less early clock to output   34   203.3   150.0  pslverr   SHORT
   FF  north   Liberty less early clock to output   34   152.0   120.0  pslverr   SHORT

The late clk_bs sinks are the 232 registers of ``u_wt3.read_row``. The
functional round had taken 16.9 ps of delay cells off their leaf
``clkbuf_leaf_7_u_wt3.read_clk`` (354.4 ps at SS on the base layout),
and the sink still read 354.4 ps after the round (355.2 ps on the
finished layout). A cell whose pins
changed nets had all its nets routed again, not only the changed ones:
the leaf buffer's 30-sink output net took 7.7 ps from buffer to sink
against 3.0 ps before, and a hold buffer on the read gate's enable had
its 80 um output net routed again, from 17.5 to 22.4 fF of wire and
10.7 ps later at the tree's first buffer. The APB outputs met the 0.55 ns
target, but ``pslverr`` arrived at 729.6 ps at SS through the core reset
synchronizer, whose output drives a BUFx2 with 35 loads (133 ps slew)
and an INVx1 (125 ps), against 377.5 ps from ``u_apb.quick_error``.
Clock table at FF, ``make scan-shift``, ``make check-final``, ``make
reset4-netlist``, both shift-pair checks, ``make vt-share-final`` (SLVT
12.86%) and ``make abstract-check`` passed.

Two changes followed, both in the ECO. A reconnected cell has only the
nets of its changed pins routed again, and the functional round's APB
target is 0.40 ns.

10 Run L8: the timing ECO again on L7's base layout
===================================================

L8 runs both timing ECO rounds again on L7's base layout with the ECO of
commit 88b0108. The functional round took the same 104 delay cells off 91
clk_bs leaves and added the same 382 cells, but routed 985 nets again
(L7: 2,405), and the shift round 68 (L7: 167). It ended with no routing
violation. The APB target of 0.40 ns was met within 6.2 ps on placement
estimates, 71 cells resized, and ``pslverr`` arrived at 596.4 ps at SS
against 729.6 ps on L7.

The own checks were run before sign-off, and two still failed:

.. code-block:: text

   SS  clk_bs          6024     99.8    327.0    352.4    350  OVER
   SS  north   Liberty less early clock to output   34   227.0   220.0  prdata[27]   SHORT

The leaf net of ``u_wt3``'s read tree now kept its wire (3.0 ps from
buffer to sink, as on the base layout). The read gate's 80 um output net
also kept its 67 wire segments, but its wire capacitance still rose from
17.5 to 22.4 fF: the round's new wires run beside it. The tree's leaves
came out about 10 ps later than the round had measured. The APB outputs'
longest paths came down by 130 ps at ``pslverr``, but repair also
replaced the port buffers, which the shortest paths share (an HB3xp67 of
152 ps became a BUFx3 of 43 ps on ``prdata[30]``), so the need fell less.
The clock table at FF, ``make scan-shift``, ``make check-final``, ``make
reset4-netlist``, both shift-pair checks and ``make vt-share-final``
(SLVT 12.91%) passed. The chip hold margins at TT and FF, sign-off and the
abstract check were not run on L8.

``make layout`` now runs a second functional round on the first round's
extracted parasitics, before the shift round, and the functional rounds'
APB target is 0.35 ns.

11 Runs L9 to L11: a second functional round, and the APB outputs' shortest paths
=================================================================================

L9 ran ``make layout`` with the files of 285b063 on L7's base layout. Its
first functional round met the 0.35 ns APB target on placement estimates
(157 cells resized). The second functional round, on the first round's
extracted parasitics, stopped in setup repair of the APB outputs:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_apb.state\[3\]$_DFF_P_/QN' and net '_10362_' ... found route to 2 pins

The second round now leaves the APB target out (commit 11ca55c). L10 ran
that round on L9's first round and was stopped after its routing, because
the views written from L9's first round (one corner a session) showed
that the target alone did not close the chip hold margins:

.. code-block:: text

   SS  north   Liberty less early clock to output   34   208.1   220.0  prdata[13]   PASS
   TT  north   Liberty less early clock to output   34   159.2   150.0  prdata[13]   SHORT
   FF  north   Liberty less early clock to output   34   135.5   120.0  prdata[13]   SHORT

On the TT paths of ``prdata[13]``, 25 ps of the spread is the pclk skew
between the leaf of ``u_apb.quick_data[13]`` and that of
``u_apb.state[3]``, and the rest is the state register's fanout of 35,
an OR3 and a wire of two buffers to the multiplexer's last gate beside
the port. The second round now puts an HB4xp67 between the register that
starts each APB output's shortest path at FF and the next pin of that
path (commit 02effaf), so that only that path is delayed: 34 cells, each
before the last gate's input from ``quick_data``, ``quick_error`` or
``zero_wait_q``.

L11 is ``make layout`` with the files of 02effaf: L7's base layout, the
first functional round of L9 (whose script at 02effaf differs only in
switches that that round leaves as they were), then the second functional
and the shift round. The second round took 10 delay cells off 13 clk_bs
leaves, ``u_wt3``'s read tree among them (324.7 ps at SS after it), added
42 cells and routed 97 nets again. The shift round added 30 cells and
routed 62 nets again. Both ended with no routing violation, and the layout
took 44 minutes on twelve threads from the first round's database.

``make views``, ``make views-commit``, then ``signoff run
signoff/uaru_dbf.toml --record`` printed:

.. code-block:: text

   SIGNOFF PASS uaru_dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record

with setup +26.6 ps, hold +5.0 ps, power 34.391 mW and power less the
SRAMs 18.548 mW. The own checks passed:

============================== ============== ====================== ========================
Figure                         Bound          L11                    L7
============================== ============== ====================== ========================
clk_bs insertion, SS           350 ps         348.9 ps               355.2 ps
clk_d2, clk_d4, clk_d4_out, SS 420 ps         378.7, 409.9, 327.3 ps 378.7, 410.3, 327.2 ps
Skews and crossings, SS / FF   80 ps          67.1 / 46.2 ps         67.0 / 42.4 ps
APB chip hold need, SS/TT/FF   220/150/120 ps 141.1 / 91.4 / 87.5 ps 294.6 / 203.3 / 152.0 ps
Beam chip hold need, SS/TT/FF  50/35/25 ps    49.0 / 32.6 / 23.0 ps  --
SLVT share                     32%            12.94%                 12.86%
============================== ============== ====================== ========================

The clock table at FF, ``make scan-shift``, ``make check-final``, ``make
reset4-netlist``, both shift-pair checks, ``make abstract-check``, ``make
latency-compare`` (10,561 pins within 0.001 ps), ``make resets`` (4 of 4)
and ``make hold-margin`` passed. The latest clk_bs sink is the clock pin
of weight table 3's SRAM, behind its clock gate: the tree buffer that
feeds the gates of weight tables 2 and 3 drives 80 um of wire north to
them (136 ps slew at the gate at SS), and no delay cell lies ahead of it.
That leaves clk_bs 1.1 ps under its cap, against 9.2 ps on release 2.0.

12 Run L12: the tree buffer ahead of the SRAM clock gates split
===============================================================

On L11, four clk_bs sinks read more than 345.8 ps at SS, the cap less
release 2.0's bound of 4.2 ps: weight table 3's SRAM clock pin (348.9
ps), and three registers of leaf 32 (346.9 to 347.2 ps). On L11's final
database with extracted parasitics at SS, the tree buffer
``clkbuf_3_6__f_clk_bs_tree`` (BUFx12) drove seven loads within 31 um of
it and three from 80 to 125 um away on M5 and M6: the clock gates of the
SRAMs of ``u_wt2`` and ``u_wt3`` and leaf 32, with 120 to 137 ps of slew
and 284 to 291 ps of arrival at their pins, against 248 to 266 ps at the
near loads. No delay cell lay ahead of them, so the ECO's trimming had
nothing to take off. With placement parasitics on the same database
(which read the SRAM pin at 343.1 ps), six edits were compared, one
OpenROAD session each. The tree buffer split by ``leaf_split.tcl``, the
copy beside the buffer, took the sinks behind the three far loads 9.7 to
10.7 ps earlier and the near loads 2.2 ps. The copy placed halfway to the
far loads or at their centre took them 13.3 to 20.2 ps earlier, but the
near loads 5.1 to 9.3 ps and the neighbouring tree buffer's 2.2 to 3.8
ps later, through the longer wire of the feed net. Splitting leaf 32 as
well took its three far registers another 10 ps earlier and the SRAM pin
1.3 ps later.

The ECO now splits, once, the tree buffer ahead of a late leaf or clock
gate that has no delay cell left, with the copy beside it, and trims an
SRAM's clock gate, which is its own leaf, at its CLK pin (commit
9267872). L12 is ``make layout`` with the files of 9267872 on L7's base
layout: all three ECO rounds again. The first round split the tree
buffer, for leaf 32 (347.4 ps at SS before the round), and otherwise
took the same 104 delay cells off 91 leaves as L9's; it added 389 cells
and routed 1,048 nets again. The second round read weight table 3's SRAM
gate at 342.6 ps, took 10 delay cells off 11 leaves, added 50 cells and
routed 113 nets again; the shift round added 29 and routed 60. Each round
ended with no routing violation, and the three took 61 minutes on twelve
threads.

``make views``, ``make views-commit``, then ``signoff run
signoff/uaru_dbf.toml --record -j 4`` printed:

.. code-block:: text

   SIGNOFF PASS uaru_dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record

with setup +28.4 ps, hold +5.0 ps, power 34.401 mW and power less the
SRAMs 18.559 mW. The own checks passed:

============================== ============== ====================== ========================
Figure                         Bound          L12                    L11
============================== ============== ====================== ========================
clk_bs insertion, SS           350 ps         342.6 ps               348.9 ps
clk_d2, clk_d4, clk_d4_out, SS 420 ps         378.6, 409.8, 327.2 ps 378.7, 409.9, 327.3 ps
clk_bs, clk_d2, clk_d4, FF     350, 420 ps    239.1, 243.8, 256.1 ps 242.3, 243.9, 256.1 ps
clk_bs skew, SS / FF           80 ps          55.1 / 43.3 ps         61.6 / --
Skews and crossings, SS / FF   80 ps          67.0 / 60.9 ps         67.1 / --
Shift-mode pairs, SS / FF      80 ps          64.3 / 60.9 ps         64.4 / 61.0 ps
APB chip hold need, SS/TT/FF   220/150/120 ps 142.8 / 90.8 / 86.5 ps 141.1 / 91.4 / 87.5 ps
Beam chip hold need, SS/TT/FF  50/35/25 ps    49.0 / 32.6 / 23.0 ps  49.0 / 32.6 / 23.0 ps
SLVT share                     32%            12.95%                 12.94%
============================== ============== ====================== ========================

The largest skew at FF is pclk's (60.9 ps); the other clocks and their
crossings read at most 44.6 ps there. The figures come from ``make
clock-table-ss``, ``make clock-table-ff``, ``make shift-pairs-ss``,
``make shift-pairs-ff``, ``make hold-margin`` and ``make
vt-share-final`` on L12; L11's FF skews are not in this record. ``make
scan-shift``, ``make check-final``, ``make reset4-netlist``, ``make
abstract-check``, ``make latency-compare`` (10,561 pins within 0.001
ps) and ``make resets`` (4 of 4) passed. The latest clk_bs sink is still
weight table 3's SRAM clock pin, now 7.4 ps under the cap, and the clk_bs
pair skew fell from 61.6 to 55.1 ps at SS, on that pin and the write data
register before it. The split gained 6.3 ps at that pin on the routed
layout, against 9.7 ps on placement parasitics.

A fresh clone of 9267872 with an empty ``build/`` ran ``make layout``
beside these runs and rebuilt L12: the base layout's ``1_2_yosys.v``,
``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb`` and ``6_final.odb``,
each ECO round's ``6_final.odb`` and the final ``6_final.v`` have equal
MD5 checksums with L12's. The final ``6_final.spef`` differs only in its
``*DATE`` line. The final GDS files differ in 1,404 bytes, and KLayout's
``LayoutDiff`` found their layouts equal (235 cells each).
