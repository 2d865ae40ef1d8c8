..
   ==========================================================================
   design_review.rst
   Review findings on the plan and their coverage
   ==========================================================================

===========================
Uaru-DBF design review
===========================

1 Findings
==========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second review of the plan added C1 to C4.
Every finding below has its failing case, its severity, the fix now in the
specification and the test or run that covers it. Bench runs are named as in
``design.json``, and entries marked planned have not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The divider on an early tap also drove the LO phase, the pairing
       enables and the strobe hold, so those register pairs carried 130 to
       270 ps of skew against the 80 ps cap and needed about 150 ps of hold
       padding at FF.
     - high
     - The divider only generates clocks. A phase counter on balanced leaves
       drives all logic, the divider is held through its own ICG and has its
       own reset synchronizer, and skew is measured over register pairs with
       the divider listed apart (specification, section 6.2).
     - RTL lock assertion, active in every bench run (passes), bench run
       phase with a strobe at each of the four phases (passes), clock table
       of the routed run C3 (``make clock-table-ss`` and ``-ff``, extracted
       parasitics): worst pair skew 75.7 ps at SS (clk_bs/clk_d2) and
       47.7 ps at FF, within 80 ps; divider listed apart at -252.6 ps (SS).
       Run C1 had 103.8 ps at SS.
   * - R2
     - Port to divider 45 ps, divider, multiplexer and root buffer about
       150 to 185 ps, and trees of 260 to 290 ps to halfband 2 at the far east
       edge put clk_d4 at 455 to 520 ps against 420. Holding crossings within 80 ps then
       pushed clk_bs past 350 ps.
     - high
     - Central root with the divider there, segment budget of 45, 120 and
       230 ps, SDFHx4 divider flops and SLVT divided-tree buffers, halfband 2
       and the capture buffers in the south-centre strip, clk_bs aimed 40 ps
       early (specification, section 6.3).
     - Clock table at SS and FF, including ``clk_d4_out``, against 350 and
       420 ps. Routed run C3: FF meets every cap; at SS the divided clocks
       meet theirs (clk_d2 400.0, clk_d4 388.4, clk_d4_out 318.0 ps) and
       clk_bs misses (403.8 ps maximum, 324.6 ps mean), open. The port to
       divider segment takes 71 ps against its 45 ps budget, and the budget
       leaves no room for the clk_bs tree's spread (specification, section
       6.3).
   * - R3
     - After an odd number of pending-state writes, presetn cleared the
       request toggle, the clk_bs side saw a change and loaded state 0. The
       same parity flip committed a stale row, armed a capture or cleared the
       flags.
     - high
     - The synchronized presetn state crosses into clk_bs and clk_d4, and
       while it is seen every receiver copies the request and acts on
       nothing.
     - Bench runs rst_apb_odd and rst_apb_even, each ending with an access in
       the first cycle after presetn (pass).
   * - R4
     - After an odd number of table writes, rst_n cleared the ack toggle, so
       the next write completed at once without being written. rst_n also
       cleared the PENDING shadow while the pclk copy kept its value.
     - high
     - The synchronized rst_n state crosses into pclk, which returns its
       toggles to idle and ends crossing accesses with pslverr. Both copies
       of PENDING agree after either reset.
     - Bench run rst_core with a table write and a capture read in flight
       and an access in the first cycle after reset, and bench run
       rst_handshake with odd transfer counts of each kind (pass).
   * - R5
     - An APB table read sampled the read register 24 to 36 cycles after it
       was filled, and any strobe in between reloaded it with the beam-switch
       row.
     - medium
     - A 32-bit read-data hold register in clk_bs, loaded only by APB reads,
       is the data that the handshake qualifies.
     - Bench run apb, reading table words back while strobes arrive every
       2 to 6 edges (passes).
   * - R6
     - In four-state simulation the divider started at X and stayed X, so
       the divided clocks never toggled and ``beam_valid`` and
       ``clk_d4_out`` stayed X after reset.
     - medium
     - The counters are cleared during rst_n, and the clk_d2 and clk_d4
       domains leave reset at least 8 cycles after the counters start.
     - Four-state reset simulation ``tests/reset4`` on the RTL (passes,
       beam_valid at F+66). On the routed netlist of run C3 (RTL commit
       d1562c0) it failed: the divider stayed unknown, because its clock
       gate opened for the clear only in a two-edge window of the reset-age
       register, and the forced power-up state
       ``tests/reset4/powerup_divider.v`` then showed the divider out of
       phase after a full reset on the RTL too (155 lock assertion
       failures). Commit 7cd783f opens the gate by the divider's own reset;
       both RTL runs pass on it, and on run C4's routed netlist every
       functional control output is known from R+16 (beam_valid rises at
       R+74); ``scan_out`` stays unknown there, as the chains end on
       datapath registers without reset, open. Sign-off gate simulation
       from all-ones and three random starts passed on both routed
       netlists; on C3 those starts did not expose the fault.
   * - R7
     - A pairing enable decoded from the counter and read on a clk_d2 edge
       saw the old count in silicon and the new one in zero-delay
       simulation, so simulation paired halfband 1 one sample away from
       silicon while RTL, netlist and bench agreed.
     - medium
     - A register read by a slower related clock changes only on source
       edges that are not edges of the reading clock, with an RTL assertion
       at each such register.
     - RTL crossing assertions at every clk_bs register read by clk_d2 or
       clk_d4, active in every bench run (pass); ``signoff`` hold on the
       routed run C3 in functional mode: SS +18.9 ps, TT +4.3 ps, and FF
       -3.7 ps on two scan-input paths only, none at a crossing pair.
   * - R8
     - The weight path holds about 3,400 flops, not 2,600, the read word
       travels about 100 um, not 40, and the half-cycle strobe path to the
       farthest table is about 200 um with 30 to 75 ps of slack at SS.
     - minor
     - Estimates corrected. The first placement left the strobe path 21 to
       46 ps short, so each table registers ``sync_in`` itself and the
       latency stays 4.
     - Run record "First synthesis", and placed strobe paths of +104 to
       +156 ps in run P4 and -3.3 ps to table 3 in run P7 (run record
       "Placement P1 to P4"); after routing, run C3's setup slack at SS is
       +16.7 ps over every clk_bs path (``signoff``), so the strobe paths
       close, with less than the 50 ps margin of this finding, open.
   * - C1
     - Separate reset synchronizers for the divider and the phase counter
       could release one cycle apart and start the two counters one cycle
       apart for good. The lock assertion cannot see this in RTL simulation,
       where both release together.
     - high
     - Both counters are cleared and held with the common enable low while
       both synchronizers release, and the enable is raised by balanced
       logic only after both resets have certainly ended (interface
       document, section 6.1, step 4).
     - RTL lock assertion (passes), bench run rst_core checking the frame
       after release (passes), structure of ``dbf_clkgen``, whose two reset
       chains are kept apart in synthesis.
   * - C2
     - With a reset of the minimum three pclk cycles, the request toggle
       could clear after the receiver had left reset and be taken for a
       table write. presetn had no minimum pulse.
     - high
     - Minimum pulses of 60 clk_bs cycles (five pclk cycles) for rst_n and
       five pclk cycles for presetn, and receivers copy the request while
       the sender is in reset (specification, sections 8.1 and 8.2).
     - Bench runs rst_core, rst_handshake, rst_apb_odd and rst_apb_even
       (pass).
   * - C3
     - clk_d4 stopped as soon as rst_n was asserted, so ``beam_valid`` could
       not be cleared during reset, and the first ``clk_d4_out`` edge after
       reset presented a stale valid.
     - medium
     - The divided clocks run for at least 16 edges with the clk_d2 and
       clk_d4 domains in reset before the counters are cleared (interface
       document, section 6.1, steps 2 and 3).
     - Bench run rst_core, which requires beam_valid to be sampled 0 during
       reset (passes).
   * - C4
     - The capture start was undefined, so calibration captures on different
       terminals could start at different clk_d4 cycles.
     - medium
     - Arming only prepares. Both buffers start at a fixed offset after the
       next strobe, with sample 0 the first output of the strobe's frame, and
       the reference model includes the rule (specification, section 5.3).
     - Bench runs capture and workload (pass).

2 Clocking review
=================

The revised clocking of the specification, section 6 (divided clocks
defined at their divider registers, falling-edge trees, leaf balance and
the per-sink latency budget), was reviewed independently of its design,
with only the requirements and that section as input. The findings
are reasoning on the two documents, each with a concrete failing case. The
table gives each finding, whether it holds, the fix, and the run or test
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The budget allowed a clk_bs mean of 310 to 330 ps with a 25 ps
       spread, so a clk_bs sink could reach 355 ps, and a clk_d2 capture
       at 385 ps against a clk_bs launch at 310 ps made 75 to 85 ps.
     - high, holds
     - The budget is set per sink: clk_bs sinks between 320 and 335 ps
       (spread 15), divided sinks at most 395 ps, and the latest divided
       sink less the earliest clk_bs sink at most 65 ps (specification,
       section 6.3).
     - Clock table at SS on run C5: clk_bs latest sink 340.8 ps (cap met, the budget's 335 ps missed by 5.8 ps), crossing pairs at most 42.9 ps (passes).
   * - K2
     - The 15 ps margin is smaller than the 36 ps that runs C3 and C4
       differed by, and trial X3 projected its routed figures from C4's
       shift.
     - risk, holds
     - The routed layout of run C5 is judged with the clock table itself,
       at SS and FF.
     - Clock table at SS and FF on run C5's finished layout (passes). A second routed build of the same tree has not been run.
   * - K3
     - Defined with a plain divide-by at a QN output that an inverter
       follows, clk_d2 rises at the leaves 833 ps after clk_bs's edge 0,
       so the clk_d2 to clk_d4 pairs are timed one clk_d2 period off and
       hold is hidden.
     - high, holds
     - The clock is defined inverted at a QN output, and clk_d4_out takes
       the same sense. Since OpenSTA still took the clk_d2 to clk_d4 setup
       relation a period long with the inverted definition (2,779.5 ps of
       slack against 1,112.9 ps with the flow's definition, run C4), the
       divider flops become DFFHQx4, whose true output drives the
       multiplexer, and the definition carries no inversion (commit
       42a11d7). Before the fix, beam_out setup read -492.4 ps.
     - Sign-off slack on run C5 in both modes at SS, TT and FF (passes), and the clock table under both definitions on C5, identical at SS and FF.
   * - K4
     - The divider's and the phase counter's reset synchronizers may
       release one cycle apart, which the lock assertion cannot see in
       RTL simulation.
     - high, does not hold
     - Already covered by the reset sequence: both counters are held with
       the common enable low until four edges after both synchronizers can
       have released (specification, section 8.1, step 4). The phase
       counter takes no reset from the early tap.
     - Bench runs rst_core and phase, four-state reset with the forced
       power-up state (``make reset4``, passes), clock table: pairs within
       the early tap only among themselves (3 pairs, 0.0 ps on run C5).
   * - K5
     - Delay cells and wires scale differently from SS to FF, so leaves
       balanced at SS can drift apart at FF.
     - risk, holds
     - The FF table is judged on its own (specification, section 6.3).
     - Clock table at FF on run C5: latest sinks 231.7, 237.3 and 254.9 ps, pairs at most 38.7 ps (passes).
   * - K6
     - With the falling-edge trees split at the root, only the trunk is
       common between the write-data registers and the SRAM clock, so 5%
       OCV costs about 30 ps on those half-cycle paths, and the hold rule
       of section 6.3 leaves out OCV.
     - risk, holds
     - No change. Sign-off times every path with 5% OCV in both modes.
     - Sign-off slack on run C5: setup +21.3 ps at SS, hold +4.2 ps at FF in functional mode (passes).
   * - K7
     - In shift mode the divided trees bypass the ICG, divider and
       inverter and land about 100 ps before clk_bs at SS, so scan hops
       from divided to clk_bs registers need hold repair.
     - risk, holds
     - The timing ECO repairs hold in shift mode as well.
     - Sign-off slack on run C5, shift mode: hold +4.1 ps at FF after the shift-mode ECO (21 hold buffers) (passes).
   * - K8
     - pclk registers were not shown on the scan clock in shift mode.
     - editorial, does not hold
     - pclk passes a test multiplexer that selects clk_bs when
       ``test_mode`` is 1 (specification, section 7).
     - Shift simulation through all 16 chains, whose chains hold pclk
       registers (``make scan-shift``, run C5, passes).
   * - K9
     - ``clk_d4_out`` has a cap of 420 ps but no row in the budget.
     - editorial, holds
     - Its buffer hangs on the clk_d4 tree behind the root delay cells, and
       the clock table gives it against 420 ps.
     - Clock table on run C5: 338.5 ps at SS, 216.4 ps at FF (passes).
   * - K10
     - Editorial points: the crossing rule left out clk_bs's early spread,
       clk_d2's aim contradicted the window, and the ICG setup sum left
       out clock to output and the enable logic.
     - editorial, holds
     - Section 6.3 states the crossing rule per pair and clk_d2's aim on its
       own, and section 6.2 counts clock to output and logic in the ICG's
       window.
     - Specification, sections 6.2 and 6.3.

3 Capture start review
======================

The capture start of release 1.1 (interface description, section 5.5.1,
and the ECO plan) was reviewed by a reviewer who had no part in the change
and got only the requirements, the interface text and the ECO plan. Each
finding below came with a concrete failing case. The bench run is
``cap_start`` in the patched design description (``eco/cap_start/tb.patch``),
and the ECO figures are those of the run record ``runs/eco_cap_start.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - rst_n falls 5 ns before a start completes. STATUS.CORE_RESET rises
       two or three pclk cycles later, so the access completes with
       ``pslverr`` = 0, while the first text demanded 1 for any rst_n low
       before completion.
     - high, holds
     - Section 5.5.1 gives ``pslverr`` = 1 when CORE_RESET rises before
       completion, either reply within three pclk cycles of it, and IDLE
       after the reset in every case.
     - ``cap_start``: rst_n before and after A, at least three pclk cycles
       before completion (passes).
   * - E2
     - The plan did not show what a strobe inside the 33-edge window
       reads, so a strobe one edge after A could restart a capture
       started by register write.
     - medium, does not hold
     - The restart window opens only on a strobe taken while ARMED, and a
       start by register write never sets ARMED (ECO plan, section 2).
     - ``cap_start``: strobes in the clk_d4 cycles before, at and after A,
       and two inside the window during the capture; 256 consecutive
       samples from A+1 each time (passes).
   * - E3
     - presetn rises at 7 ns, between a falling and a rising pclk edge.
       An access set up in the next cycle is sampled while the slave is
       still in reset, although the first text called it served.
     - medium, holds
     - Section 6.2 now serves an access sampled at the third pclk rising
       edge after presetn rises, or the second when presetn rises before
       a falling edge.
     - ``cap_start``: first served access after presetn (passes);
       ``rst_apb_odd`` and ``rst_apb_even`` (pass).
   * - E4
     - A start right after rst_n records samples launched before
       ``beam_valid`` rises, whose words no section gave.
     - medium, holds
     - Section 5.5.1 leaves those samples unspecified and bounds A only
       from below while the clk_d4 domain is in reset.
     - ``cap_start``: first served access after rst_n, samples after
       ``beam_valid`` compared (passes).
   * - E5
     - Register names carry the generated cell-type suffix, and ABC remaps
       the flat design, so a structural cone comparison finds thousands
       of changed cones that are equal in function.
     - medium, holds
     - ``cone_diff.py`` matches registers by name without the suffix,
       macro and clock-gate inputs included. Two cones are equal if they
       are equal cell for cell, or if they read the same leaves and their
       truth tables agree over every leaf value (up to 22 leaves; above
       that, over 2,048 random vectors). Sign-off's equivalence check
       then proves the ECO netlist against the new synthesis.
     - Structure alone gave 3,239 changed endpoints. Random vectors alone
       gave 14, but missed ``u_apb.command[5]`` and reused nets of other
       functions, which sign-off's ``equiv`` and ``crossings`` caught on
       run F1. The exact comparison gives 15 (run F2).
   * - E6
     - Removing every cell without a load would take fillers, taps and
       decaps, and a legalizer with every start cell locked has no free
       site.
     - medium, holds
     - Removal starts only from the disconnected data nets of changed
       registers and takes combinational cells. New cells go into filler
       space, and only the fillers under them are removed.
     - Sign-off ``frozen`` (placement, clock tree) and ``placement`` on the
       ECO layout.
   * - E7
     - The start adds paths from the pclk command register to the sample
       count in clk_d4.
     - medium, does not hold
     - The crossing entry for ``u_apb.command`` and the clock-level
       maximum delay from pclk to clk_d4 name no endpoint, so they cover
       the new paths.
     - Sign-off ``crossings`` and ``constrained`` on the ECO layout.
   * - E8
     - A start acted on at the edge on which a capture enters DONE: refuse
       or start, and with which wait states.
     - low, holds
     - Section 5.5 judges the state before that edge (refused), with the
       wait states of an accepted arm.
     - ``cap_start``: start and arm at the DONE edge (passes).
   * - E9
     - A strobe between an arm's edge A and its completion starts the
       capture, while release 1.0's text waited for completion.
     - low, holds
     - Section 5.5 counts from the edge on which the arm is acted on.
     - No run places a strobe in that interval. The text now states what
       the RTL and the reference model do.
   * - E10
     - A second strobe at k+33: inside the restart window or not.
     - low, holds
     - Section 5.5 names edges k+1 to k+33.
     - The reference model's window (33 edges, inclusive), which
       ``capture`` compares against (passes). No run places a strobe at
       exactly k+33.
   * - E11
     - RUNNING falls and DONE rises through separate synchronizers, so a
       STATUS read can show both or neither for one cycle.
     - low, holds
     - Section 5.5 states it.
     - ``cap_start`` accepts that one cycle only (passes).
   * - E12
     - Edge numbers mixed clk_bs and clk_d4 counts, which differ once a
       hold stretches clk_d4.
     - low, holds
     - Section 5.5.1 counts samples in clk_d4 edges after A.
     - ``cap_start`` (passes).

4 Power plan review
===================

The power section of the specification (section 15) and the clock gates
that it adds were reviewed by a reviewer who had only the requirements and
the plan. The reviewer worked the cases of an enable late at its gate, a
beam switch or table access in the cycle that a gate opens, a capture
start at a strobe, shift with a gate closed when ``scan_en`` rises, either
reset with a gate closed or open, the forwarded ``clk_d4_out``, the
clock-gating checks in both modes, and the latency budget. The findings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Twelve bank gates on the trunk end load the resistive trunk wire at
       its far end. With 26 fF of gate clock pins there, every sink came
       about 75 ps later (trial T3), past the 350 ps clk_bs cap.
     - medium
     - The gates hang on one buffer at the trunk end (``clk_bs_gates_buf``),
       and their clock pins stay off the trunk while the tree is built
       (specification, section 15.3).
     - Clock table at SS and FF on the routed layout.
   * - P2
     - A TABLE_WRITE accepted at edge j writes its row at j+1. rst_n that
       reaches the clk_bs side at j+1 can end the APB access with pslverr
       although the row was written.
     - medium
     - Not caused by the gates: the write took the same edges with the
       old load registers. The interface document states the outcome of a
       TABLE_WRITE ended by rst_n.
     - ``rst_handshake`` (passes); ``tests/gating`` resets with a refused
       TABLE_WRITE (passes).
   * - P3
     - The plan stated a 150 ps offset between a root gate's clock and its
       enable's launch. From the budget it is 230 to 280 ps, which leaves
       about 530 ps of setup at SS, not 650.
     - low
     - Section 15.3 gives the offset from the clock table and budgets the
       enable path at 530 ps.
     - ``signoff`` slack, func mode, SS (clock-gating setup at the gates).
   * - P4
     - ``scan_en`` is held by case analysis in both modes, so no mode times
       its rise at SE, contrary to the plan's text.
     - low
     - Section 15.3 states the tester rule: ``scan_en`` settles one scan
       clock period before the first shift edge.
     - ``tests/gating`` raises ``scan_en`` with gates closed (passes).
   * - P5
     - Release 1.1 already missed three segment budgets of section 6.3
       (trunk, clk_bs latest sink, spread) while meeting every cap, so
       release 2.0 cannot hold the segment budget as a target.
     - low
     - Section 15.2 names the caps and skew limits as the targets and keeps
       the segment budget as a guide.
     - Clock table at SS and FF.
   * - P6
     - The plan said the hold buffers draw little because scan inputs
       toggle only in shift. A scan input follows its predecessor's output
       in every mode.
     - low
     - Section 15.4 gives the figure as read from the power listing of run
       R4, without that reason.
     - Power breakdown of the release 2.0 layout.
