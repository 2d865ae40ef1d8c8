..
   ==========================================================================
   eco_cap_start.rst
   Run F1: the capture start ECO on release 1.0's layout
   ==========================================================================

======================================
Run record: capture start ECO (run F1)
======================================

1 What was run
==============

Run R2 rebuilt release 1.0 first: ``make signoff`` of commit 2cca203 (the
release 1.0 design, flow and configuration) in a clone with an empty
``build/``, exit status 0. Its sign-off run printed SIGNOFF PASS with the
record check passing, and every figure equals run R1's: setup +18.0 ps,
hold +3.1 ps, power 56.0 mW, 67,568 placed cells, the same clock table
(clk_bs 345.6, clk_d4_out 342.5 ps at SS; 234.7 and 220.3 ps at FF).

Run F1 is ``make cap-start-layout`` on R2's finished layout
(``build/flow/results/asap7/uaru_dbf/eco``), at commit COMMIT. It copies and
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
3,239 changed cones, because ABC maps the flat design afresh. The
comparison by 2,048 random vectors with the leaves matched by register name
found 15 changed endpoints of 11,954:

================================ ====================================
Endpoint                         Change
================================ ====================================
``u_apb.command[7]``             new register (start command)
``u_apb.reply_error``            decode of the commands that cross to clk_d4
``u_apb.state[1]``, ``[2]``      the same decode, for the far-side wait
``u_capctl.running``             set by the start
``u_capctl.count[7:0]``          cleared by the start
``u_capctl.done``                cleared by the start
================================ ====================================

The new cones reuse every existing net whose function they need, so the
patch synthesizes to 37 cells: 36 gates and the new register (12 AND,
9 OA21, OA211 and AO21, 7 NAND and NOR, 2 OR3, 2 XOR and XNOR, 2 buffers,
one inverter and one AOI211). 47 cells of the old cones were left without a load
and removed. The new register is a plain DFFHQNx1 as synthesized, on the
clock leaf of ``u_apb.command[6]``, and is on no scan chain.
