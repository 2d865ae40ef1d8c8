..
   ==========================================================================
   eco_cap_start.rst
   Plan of the capture start ECO of release 1.1
   ==========================================================================

=====================================
Uaru-DBF capture start ECO
=====================================

1 Change
========

Release 1.1 adds bit 1 of CAP_CTRL, START. A write with ARM = 1 and START = 1
starts both capture buffers without a strobe, so that a terminal on a bench
with its strobe line idle, or held on one beam for calibration, can record
its outputs. The register behaviour is specified in the interface
description, section 5.5.1. Every other register and every port is
unchanged.

The change is made as a functional ECO on the finished database of release
1.0 (commit b62295a). The release 1.0 RTL, flow scripts and constraints are
frozen, so that ``make signoff`` still rebuilds release 1.0 and its record
check still passes.

2 RTL change
============

The patch in ``eco/cap_start/rtl.patch`` touches three files.

============== ================================================================
File           Change
============== ================================================================
dbf_ctl_pkg    new crossing command CMD_ARM_START (3'd7)
dbf_apb_regs   a CAP_CTRL write with bit 1 = 1 holds CMD_ARM_START in place
               of CMD_ARM. The handshake, wait states and error reply are the
               arm's
dbf_capctl     CMD_ARM_START with no capture armed or running sets RUNNING,
               clears the sample count and CAP_DONE, and leaves ARMED at 0
============== ================================================================

The start flag from the strobe logic (dbf_captrig) is unchanged. It reads
ARMED, which a start by register write never sets, so no strobe can start or
restart such a capture. The pclk to clk_d4 crossing is the arm's toggle
handshake with one more command code in the held command register, so the
crossing list of the sign-off configuration is unchanged.

No register is added or removed. The registers whose next state changes are
the command register of the APB slave and the state, sample count and done
flag of the capture control. The bench changes are in
``eco/cap_start/tb.patch``.

3 ECO stages
============

``make cap-start`` runs the stages below in order. It builds release 1.0's
finished layout first, if it is not there. Each stage writes its database to
``build/flow/results/asap7/uaru_dbf/cap_start``.

#. Copy ``rtl/``, ``tb/`` and ``design.json`` to ``build/eco_cap_start/src``
   and apply the patches there.
#. Synthesize the patched RTL with the flow's own synthesis settings. The
   netlist is ``files.synth`` of the ECO's sign-off configuration.
#. Compare each register's and each output's fan-in cone in this netlist
   with the same cone in release 1.0's synthesized netlist, from register
   outputs, ports and macro pins, with registers matched by name. Two cones
   are equal if they are equal cell for cell, or if they read the same
   leaves and have the same truth table (exhaustively up to 22 leaves, by
   random vectors above). The registers whose cones differ are the changed
   registers.
#. In release 1.0's finished database, disconnect the data pin of each
   changed register (or the input of the hold buffers right before it),
   build its cone from the new netlist with cells named
   ``eco_cap_start_*``, reuse every database net whose function is exactly
   one that the cone needs, connect the cone's leaves to the nets that the
   matching registers and ports drive, and remove every cell of the old
   cones that is left without a load.
#. Give each new register its scan twin (SDFHx1 for the synthesized
   DFFHQNx1), as release 1.0's scan insertion gives every register off the
   divider's early tap.
#. Fill the sites of the removed cells, and place each new cell in filler
   space nearest the centre of its pins, taking filler cells out only under
   it. No start cell moves. A start net that now reaches a new cell more
   than 20 um from its driver gets a buffer for its new loads.
#. Join each new scan register to a chain: between two neighbours A and B
   of a chain in its own clock domain and shift edge, at the link whose
   detour is shortest. A's scan connection ends on the new SI, the new QN
   reaches B's SI, and SE comes from B's SE net. The layout's chain file is
   written again with the new register in its place and its chain one
   longer, so the chains stay balanced within one flop.
#. Destroy the wires of each net whose pins changed, route those nets
   globally and in detail, and leave every other wire as it is.
#. Extract, and write the final report, the GDS and the views. Hold
   buffers of release 1.0 right before a changed register stay in place;
   other repair of the touched paths is by new cells only.

4 Sign-off
==========

``signoff/uaru_dbf_cap_start.toml`` includes the locked limits and the
release 1.0 settings, points the design at the patched copy, and names the
ECO's own synthesized netlist and layout. Its ``[frozen]`` table starts from
release 1.0's finished database and keeps ports, pins, outline, placement and
clock tree. Its ``except`` list names only the cells that the ECO adds and
removes; the new register is also its only new clock sink. The ECO's own
goals are bounds on cells added and nets rerouted, set from the patch's
synthesized size before the run, and no cell moved.

The own checks of release 1.0 run on the ECO layout: the clock table at SS
and FF (each figure within its cap and within 2 ps of run R1), shift-mode
pairs, scan shift, the four-state reset simulation, Vt share, the floorplan
check and the abstract check on the rebuilt views.
