..
   ==========================================================================
   specification.rst
   Architecture, floorplan and clocking of uaru_dbf
   ==========================================================================

===========================
Uaru-DBF specification
===========================

1 Design
========

``uaru_dbf`` is the digital beamformer of a Ku-band phased-array
satellite-terminal receiver chip, and a terminal tiles 64 of these chips.
Sixteen bandpass sigma-delta modulators on the west side sample the IF at
1.2 GS/s with the IF at a quarter of the sample rate. The block down-converts
each five-level stream, weights it for four beams with multiplexers, sums the
elements per beam, decimates by four in two halfband stages and passes four
beams of 16-bit I/Q samples at 300 MS/s to the channelizer on the east side.

The block is one flat ASAP7 level of about 48,000 instances with six SRAM
macros, a 1.2 GHz sample clock ``clk_bs``, two clocks divided on the block
and an APB3 register file on its own 100 MHz clock. What is seen at the ports
and registers is defined in the interface document, which wins where it is
more precise than this specification. This document gives the structure,
the budgets and their derivations.

The RTL was frozen at commit d1562c0. Every later RTL change cites the
report, review finding or failing test that calls for it. Since the
freeze: commit 7cd783f (divider clock gate opened by the divider's reset,
for the failing four-state reset simulation of the routed netlist, section
8.1 step 3), commit be28eff (release 1.1's capture start by register
write, section 5.3 of the interface document, which release 1.1 added as
an ECO), the clock gates of section 15 (release 2.0, for its power
targets) and the reset and crossing mends of release 2.1 (interface
document, sections 5.2 and 6.1 to 6.3), each with a test that failed
before it (``tests/resets``, and the four-state reset check from R).

2 Units and data flow
=====================

The block is built from the units below. Each is one RTL module, instantiated
once per beam or per stream where the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 16 9 62 13

   * - Unit
     - Clock
     - Function
     - Instances
   * - ``dbf_clkgen``
     - clk_bs
     - Divider counter and its clock gate, balanced phase counter, strobe
       hold logic, test multiplexers, reset sequencing of the three related
       clocks
     - 1
   * - ``dbf_frontend``
     - clk_bs
     - Input registers, illegal-code saturation and flags, LO phase,
       down-conversion to a rail with sign and magnitude, broadcast register
     - 1
   * - ``dbf_wtable``
     - clk_bs
     - Weight table SRAM wrapper, port arbiter, falling-edge SRAM input
       registers, read register at the SRAM pins, active weight register,
       read-data hold register
     - 4
   * - ``dbf_beam``
     - clk_bs
     - Local copy of the down-converted samples, 32 weighting multiplexers,
       I and Q adder trees over 16 elements, 2:1 deserializer
     - 4
   * - ``dbf_hb1``
     - clk_d2
     - Halfband 1, polyphase, N1 taps, pair register towards halfband 2
     - 8
   * - ``dbf_hb2``
     - clk_d4
     - Halfband 2, polyphase, 15 taps, rounding and saturation
     - 8
   * - ``dbf_outport``
     - clk_d4
     - Output registers, ``beam_valid``, forwarded clock buffer
     - 1
   * - ``dbf_capture``
     - clk_d4
     - Capture SRAM wrapper, start logic and sample counter
     - 2
   * - ``dbf_apb_regs``
     - pclk
     - APB3 slave, register file, staging row, request side of every
       crossing
     - 1
   * - ``dbf_sync``, ``dbf_handshake``, ``dbf_icg``
     - any
     - Two-stage synchronizer, toggle handshake and clock gate wrappers
       around kit cells
     - many

Each element sample is saturated to five levels, then passed, zeroed or
negated by its quarter-rate LO phase, so only one rail is nonzero on any
cycle. The weighting follows the multiplexer scheme of the reference paper on
bit-stream digital beamforming (section Digital Down Conversion and Phase
Shifting, Figure 4). A product is 0, plus or minus the weight, or plus or
minus twice the weight, and no multiplier is needed. The down-converted bus
(4 bits per element, 64 bits) runs from the west column to all four beam
columns. The arithmetic itself is defined in the interface document,
section 3.

A register read by a slower related clock changes only on source-clock
edges that are not edges of the reading clock. The deserializer pair
register therefore loads at edges after which the phase is odd, and the
halfband 1 pair register at clk_d2 edges where the phase becomes 0. Each
such register is launched at least one full source period before the edge
that samples it, so no crossing needs a multicycle path. The rule also keeps
zero-delay simulation, where a divided clock rises after its counter has
updated, in step with the timed netlist. An RTL assertion checks it at every
such register.

3 Pipeline and latency
======================

3.1 Sample clock pipeline
-------------------------

The clk_bs pipeline is given below for the sample captured at edge n and for
a strobe captured at edge k. A register may be added where placement shows a
long wire only if the beam-switch latency stays within the specification's
6 cycles and the output latency of section 3.3 is kept.

====== ============================================= ==========================
Edge   Register                                      Placed
====== ============================================= ==========================
n      ``elem_in`` and ``sync_in`` input registers   west column
n+1    saturated and down-converted sample           west column
n+2    broadcast register                            west column
n+3    local copy of the sample                      beam column, at the
                                                     multiply sites
n+4    product register                              multiply sites
n+5    adder tree, 16 to 4                           beam column
n+6    adder tree, 4 to 2                            beam column
n+7    beam sum, 14 bits                             beam column
n+8    deserializer pair register (odd phase only)   beam column
k+0.5  SRAM address and control, falling edge        channel, top of table
k+1    SRAM captures ``addr_in`` and ``ce_in``       table
k+2    read register at the SRAM pins                channel, beside read pins
k+3    active weight register, 16 copies             multiply sites
k+4    first product with the new weights            multiply sites
====== ============================================= ==========================

The two registers at n+2 and n+3 hold the sample while the weights are read,
so the row fetched for a strobe at edge k weights sample k itself.

3.2 Beam switch
---------------

The beam-switch latency is 4 clk_bs cycles, against the specification's cap
of 6. The SRAM read of 218 ps must be registered in the cycle that follows
the SRAM clock edge. With the 10% derate that a typical-only view takes at
sign-off, the read needs 240 ps. The clk_bs period of 833 ps, less 25 ps of
setup uncertainty and at most 60 ps of scan flop setup at SS, leaves 508 ps
for the wire to the read register and the clock skew between the macro and
the register. The read register is therefore placed within 5 um of the read
pins, and the copy of the 256-bit word to the 16 multiply sites gets the
whole next cycle for up to about 100 um of wire.

The SRAM inputs of all six macros are launched on the falling edge of their
clock. At a weight table, data launched half a cycle after the previous SRAM
clock edge meets the macro's 50 ps hold with about 417 - 50 - 10 = 357 ps of
margin, less the skew between the two clock pins, so no hold buffer is needed
at the 1,212 SRAM input pins. The same half cycle leaves 417 - 50 - 25 =
342 ps for clock to output and wire. The capture buffers have four times
these margins.

The strobe reaches the falling-edge control registers of every table over a
half-cycle path. From a single input register at the west edge, that path is
about 200 um long to the farthest table, and the first placement left it
21 to 46 ps short at SS. Each table therefore registers ``sync_in`` itself,
qualified by the next state of the counters' run flag, so its copy equals
the front end's qualified strobe exactly. The half-cycle path then starts
beside the table and the latency stays 4. The full-cycle port path to the
farthest copy has 833 - 335 - 25 = 473 ps for the wire from the west pin.

A strobe always has the table port on its cycle, so the latency holds under
contention. An APB table access that meets a strobe waits one clk_bs cycle
in the arbiter of ``dbf_wtable``. The outcomes seen at the registers are in
the interface document, section 5.3.

3.3 Decimation pipeline and output latency
------------------------------------------

The registers after the deserializer are given below for the newest sample n
of output y2[r], where n = F+4r+3 in the frame of origin F. The edge column
counts clk_bs edges, and each register loads only at edges of its own clock.

====== ============================================= ==========
Edge   Register                                      Clock
====== ============================================= ==========
n+9    halfband 1 input and sample history           clk_d2
n+11   halfband 1 pre-adders                         clk_d2
n+13   halfband 1 sum, rounded to y1                 clk_d2
n+15   y1 output register                            clk_d2
n+17   halfband 1 pair register (phase 0 only)       clk_d2
n+19   halfband 2 input and sample history           clk_d4
n+23   halfband 2 sum, rounded                       clk_d4
n+27   saturation to y2                              clk_d4
n+31   output register, ``beam_out`` launched        clk_d4
====== ============================================= ==========

The output latency is 31 edges from the capture of the newest sample to the
launch of the output, as the interface document requires in section 3.5.
Edges n+9 and n+17 are clk_d2 edges, and n+19 to n+31 are clk_d4 edges,
because n - F is 3 modulo 4.

4 Arithmetic
============

4.1 Word widths
---------------

Every width follows from the worst legal input. A saturated sample lies in
-2 to +2 and a weight in -128 to 127.

.. list-table::
   :header-rows: 1
   :widths: 22 28 10 40

   * - Value
     - Range
     - Bits
     - Reason
   * - Product
     - -256 to 256
     - 10
     - -2 times -128 gives +256, one more than 9 bits hold
   * - Beam sum
     - -4,096 to 4,096
     - 14
     - 16 products, and +4,096 is one more than 13 bits hold
   * - Halfband 1 sum
     - magnitude up to 10,502,144
     - 25
     - sum of absolute coefficients 2,564 (N1 = 15) times 4,096
   * - y1
     - magnitude up to 20,512
     - 16
     - the sum rounded by 9 bits, as the interface document states
   * - Halfband 2 sum
     - magnitude up to 85,983,232
     - 28
     - 2,624 times 32,768, so that saturation is exact for any 16-bit y1
   * - y2
     - -32,768 to 32,767
     - 16
     - saturated

Halfband 1 keeps its sum modulo 2 to the power 25, which is exact for the 16
bits of y1 that are kept. Legal input can drive halfband 2 only to
2,624 times 20,512 = 53,823,488, which fits 27 bits, but the extra bit makes
the saturation correct for every y1 code and costs little.

Both coefficient sets sum to 2,048 and each stage drops 9 bits, so each
stage has a DC gain of 4 and the chain 16. A constant beam sum outside
-2,048 to 2,047 therefore saturates at the output, and the largest beam sums
are reached only with all 16 elements at full level and full weight.

4.2 Halfband filters
--------------------

The coefficients, quantized to a scale of 2,048 (11 bits), are given in the
interface document, section 3.4. They come from a least-squares design of the
passband (0 to 60 MHz), reweighted towards equal ripple. A halfband mirrors
its passband error into the band that aliases onto the passband, so the fit
also sets the stopband. The table below gives the figures printed by the
reference model (``model/halfband.py``) for the quantized coefficients.

=============== ========== ============== ============= ==============
Filter          Rate (MHz) Stopband (MHz) Ripple (dB)   Rejection (dB)
=============== ========== ============== ============= ==============
HB1, N1 = 7     1200       540 to 600     0.00413       66.5
HB1, N1 = 11    1200       540 to 600     0.00195       73.0
HB1, N1 = 15    1200       540 to 600     0.00296       69.4
HB2             600        240 to 300     0.00215       72.1
=============== ========== ============== ============= ==============

At 11-bit coefficients N1 = 15 rejects less than N1 = 11, because the
quantization and not the tap count sets the floor (the model gives 106 dB
and 139 dB before quantization). N1 is chosen after the first synthesis from
7, 11 and 15 as the value that brings the synthesized cell count nearest
48,000. The first synthesis gave 59,931, 63,226 and 64,310 standard cells
for N1 = 7, 11 and 15, so the block is built with N1 = 7 at 66.5 dB of
halfband 1 rejection (run record "First synthesis" in runs/).

5 Memories
==========

5.1 Macros
----------

The six SRAMs are kit macros of the ASAP7 platform, listed below. Each has
one read-write port, all signal pins on its west edge on M4, no write mask, a
typical timing view only (clock to output 218 ps, setup and hold 50 ps) and no
layout.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 9 11 32

   * - Instance
     - Macro
     - Size (um)
     - Clock
     - Word
     - Content
   * - ``u_wt0`` to ``u_wt3``
     - fakeram7_256x256
     - 33.25 x 84.0
     - clk_bs
     - 256 bits
     - 256 beam states of one beam, 16 elements of (wI, wQ) per row
   * - ``u_cap0``, ``u_cap1``
     - fakeram_256x64
     - 16.72 x 42.0
     - clk_d4
     - 64 bits
     - 256 output samples of beams 0 and 1, or of beams 2 and 3

In a weight table the read data pins occupy the lowest 37 um of the west
edge, the write data the next 37 um and the address, control and clock pins
the top 5 um. The bit mapping of a row is given in the interface document,
section 3.3, and that of a capture word in section 5.5.

5.2 Use of the tables
---------------------

A row is written whole from the staging row in ``dbf_apb_regs``, because the
macro has no write mask. The staging row is held while its handshake runs and
is captured by the falling-edge write data registers of the selected table.
An APB read of a table loads the selected 32-bit word into a read-data hold
register in clk_bs, which only APB reads load. The read register at the SRAM
pins cannot serve for this, because every strobe reloads it.

The simulation model of the SRAMs is the project's own, with the kit's pin
names, because the kit's model combines writes with a logical OR and one of
its models is only a stub. The model drives no unknown on idle cycles, so
the read register must never be used on a cycle without a read. The tables
keep their contents through both resets, and ``ce_in`` is held low in test
mode.

5.3 Capture start
-----------------

An arm only prepares both buffers. The strobe that starts them crosses from
clk_bs to clk_d4 under the rule of section 2, and the capture counter then
writes the output launched at edge k+34 as sample 0, where k is the strobe's
edge. That output is y2[0] of the strobe's frame, whose newest sample is
k+3. A strobe up to edge k+33 comes before the first write, so it restarts
the count as the interface document states in section 5.5. Because the start
is fixed to the strobe and not to the arm, terminals that are armed alike and
strobed together record the same outputs. The reference model includes this
rule.

6 Clocks
========

6.1 Clock definitions
---------------------

The clocks are defined below. Times are in ps, and the SDC uses ps and fF.

============== ================================= ========= ============= =========
Clock          Source                            Period    Setup / hold  Insertion
                                                           uncertainty   cap
============== ================================= ========= ============= =========
clk_bs         port ``clk_bs``                   833.333   25 / 10       350
clk_d2         divide by 2, at its divider       1666.667  50 / 10       420
               register's output
clk_d4         divide by 4, at its divider       3333.333  100 / 10      420
               register's output
clk_d4_out     port ``clk_d4_out``, from clk_d4  3333.333  100 / 10      420 at
                                                                         the port
pclk           port ``pclk``                     10000     300 / 10      none
scan_clk       port ``clk_bs``, shift mode only  10000     25 / 10       none
============== ================================= ========= ============= =========

clk_bs, clk_d2 and clk_d4 are timed together as synchronous clocks, with no
false path or clock group between them. pclk is asynchronous to all others.
Its crossings are bounded by a maximum delay that ignores clock latency,
with the hold check removed, and nothing else crosses.

The constraints that sign-off reads and that are handed over define clk_d2
and clk_d4 at the outputs of their divider registers. The flow reads the
same constraints with both clocks moved to the test multiplexers, the first
gates after the registers, because the tree builder fails on a generated
clock at a register's output. Between the two points lie only the
inverter and the multiplexer, which both definitions time as clock
network, and the clock table gives the same figures under either to 0.1 ps
on the routed layouts of runs C4 and C5. Sign-off gives each register the
latency midway between the earliest early and the latest late arrival of
its active edge; on sign-off's own parasitics of run C5, the clock table's
figure of that kind equals sign-off's on all 10,562 registers to within
0.001 ps at SS and FF, under either definition (``make latency-compare``).

The insertion caps of the table above are judged on the clock table
(``make clock-table-ss`` and ``-ff``), which times the routed layout with the
functional constraints as handed over: the BUFx2 driving cell on every input
port, ``clk_bs`` included, and the 5% late derate on cells and nets. The
Liberty models and the abstract check time the same layout from an ideal
edge at the ``clk_bs`` pin, with no driving cell and no derate, which is the
bare routed delay. The table gives both definitions for the latest clk_bs
sink on run R2's finished layout, which equals run R1's, together with the
share of each term when it is added alone.

==================================== ======= ======= ======= ======= =======
Figure (ps)                          Cap     Clock   Bare    Driver  Derate
                                             table                   alone
==================================== ======= ======= ======= ======= =======
clk_bs latest sink, SS               350     345.6   315.6   +13.6   +15.8
clk_bs latest sink, FF               350     234.7   216.5   +7.0    +10.8
==================================== ======= ======= ======= ======= =======

clk_bs therefore keeps 4.4 ps under its cap at SS on the clock table's
definition and 34.4 ps on the bare figure. The caps hold on the clock
table's figure, because the chip's own driver and derate come on top of the
bare arc. The ``clk_d4_out`` figures of the current layout on both
definitions, and its margin to the cap, are given in the integration notes,
section 3.

6.2 Divider and phase counter
-----------------------------

The divider is a 2-bit counter that only generates clocks. Its flops feed
nothing but their own next state, their clock gate's enable and the two
test multiplexers. clk_d4 is the counter's MSB and clk_d2 its inverted LSB,
so every clk_d4 rising edge coincides with a clk_d2 and a clk_bs rising
edge. Each divided clock leaves its register through a test multiplexer,
which selects clk_bs when ``test_mode`` is 1, and a root buffer.

The divider sits on an early tap of the clk_bs tree at the central clock
root, because the divided trees must start early to meet 420 ps. Its reset
chain (``div_age`` and the reset synchronizer ``u_sync_div``) sits on the
same tap. None of these registers is on a scan chain (section 12), so the
early tap makes no timed pair with the balanced clk_bs leaves. A second
2-bit counter, the phase counter, sits on balanced clk_bs leaves and
supplies the LO phase, the pairing enables and the strobe logic. Both
counters advance with one common enable, computed by the balanced strobe
logic, and an RTL assertion checks that they stay locked. The divider takes
the enable through an ICG on its own clock, and takes nothing else from
balanced registers, so the only timed path into the early tap from the
balanced leaves is a clock-gating check. That enable is launched about
300 ps after the ICG's own clock edge, so its clock to output, the enable
logic and the gate's setup share about 833 - 300 - 25 = 508 ps, and its
hold is easy.

From DIV_DELAY, 27 edges into its own reset, the divider's reset opens the
gate on extra edges while the counters are stopped, until the divider
stands at its reset value, where a
counter stopped at the wrap leaves it. The divider loads that value once at
DIV_DELAY and on the two edges after its reset synchronizer releases. It
therefore keeps step with the phase counter whenever the counters advance,
also when the reset sequence runs again (section 8.1).

A strobe sets the phase by holding both counters for 0 to 3 cycles, as given
in the interface document, section 4.3. A hold only stretches a high or a low
phase (interface document, section 4.1), and every chip of a terminal follows
one common strobe to the same phase.

6.3 Latency budget
------------------

The caps bind the latest sink of each tree, and the skew limit binds every
crossing register pair, so the budget is set per sink at SS. Each tree is
described by its mean leaf latency and its spread, the latest sink less the
mean. The rules follow from section 6.4.

- clk_bs: latest sink at most 350 ps.
- Divided trees and ``clk_d4_out``: latest sink at most 420 ps.
- Within a tree and at every crossing: capture sink less launch sink, taken
  over the register pairs, at most 80 ps in either direction. For a pair
  from clk_bs to clk_d2 this is at most the latest clk_d2 sink less the
  earliest clk_bs sink, which the budget holds to 65 ps.

Estimates at the clock-tree stage use placement parasitics with clock wires
on M5, which the routed layout beats. Run C4 measured the shift from that
stage to the routed and extracted layout at SS: 21 to 24 ps earlier on
clk_bs, and 39 to 57 ps earlier on the divided trees, whose wires are
longer. Runs C3 and C4 differed by up to 36 ps between two builds of the
tree, so every figure keeps a margin of 15 ps at the routed layout and is
judged again there. Padding cells and wires do not scale alike from SS to
FF, so the FF table is judged on its own.

The budget below holds at SS on the routed layout. Run C5 is the layout
built to it. Its two middle segments were not measured apart.

=========================================================== ========== ========== ==========
Segment                                                     Budget     Run C4     Run C5
=========================================================== ========== ========== ==========
port ``clk_bs`` to the divider clock pins (trunk, ICG)      75         71.9       91.6
divider register, multiplexer and root buffer               120        117        --
divided tree, root buffer to the latest sink                200        196        --
divided latest sink, against the cap of 420                 395        385        387.1
clk_bs latest sink, against the cap of 350                  335        440        340.8
clk_bs spread (latest sink less mean)                       15         92         17.3
worst crossing pair, against the cap of 80                  65         50.6       42.9
=========================================================== ========== ========== ==========

Run C5 misses the budget on the port-to-divider segment, on the clk_bs
latest sink and on its spread, and meets every cap. The trunk end now also
drives the head buffer of the falling-edge clk_bs tree, which may explain
the slower port-to-divider segment; that was not measured apart.

The divided path up to its root buffer is fixed by its cells, so the
divided trees set their own latency and the clk_bs tree is built to sit
under them. A clk_bs tree whose sinks all lie between 320 and 335 ps meets
both its cap and the crossing rule against divided sinks up to 385 ps.
Run C4 missed on the clk_bs spread: its tree reached the tables'
falling-edge write-data registers about 30 ps after the rising-edge
registers beside them, since a falling edge crosses each buffer a little
slower, and regions of the tree differed by up to 60 ps. The clock tree
therefore takes these steps.

1. The divider flops become DFFHQx4, whose true output drives the test
   multiplexer, so the inverter behind a QN-only flop leaves the divided
   path.
2. The falling-edge sinks of clk_bs (1,064 registers) and of clk_d4 (139)
   get tree nets of their own, each with its own head buffer at the root.
3. The tree builder balances each tree net on its own.
4. Every leaf of the two clk_bs trees that is earlier than their latest leaf
   gets delay cells ahead of its leaf buffer (BUFx2 RVT, about 31 ps, then
   BUFx2 SLVT, about 20 ps), up to the latest leaf. This lifts the clk_bs
   mean towards the divided trees without moving the latest sink.
5. Delay cells ahead of the head buffers then set the means. The
   falling-edge clk_d4 tree comes within 10 ps of the rising one. clk_d2
   crosses with both clk_bs and clk_d4, so it aims midway between them.
   clk_bs is raised only where it trails the latest divided tree by more
   than 75 ps, which at the routed shift above is about 55 ps. Each
   picosecond of that raise comes off the clk_bs cap margin, which trial
   X5 showed with a lead of 60 ps.

Trial X4 at the clock-tree stage (placement of run C4) measured at SS a
clk_bs mean of 345.8 ps and latest sink of 357.0 ps, a spread of 11 ps
against 89 ps in run C4 at the same stage, with crossing pairs of 55.1 ps
(clk_bs to clk_d2), 69.6 ps (clk_bs to clk_d4) and 47.9 ps (clk_d2 to
clk_d4). The routed figures are in section 6.4. Multiplexers, root buffers
and divided-tree buffers may be SLVT, and so may the fine delay cells of
step 4, which is a few hundred cells.

The clk_bs leaves lead the divided leaves, which helps setup and costs hold
on every path from clk_bs to clk_d2 or clk_d4. Such a path is checked for
hold at the coinciding edge, so its minimum delay, clock to output included,
must exceed the lead plus 10 ps of hold uncertainty and the capture flop's
hold time at FF. Hold repair adds delay cells on the deserializer pairs and
the reset crossings where the clock to output alone does not cover this.

6.4 Skew
--------

Skew is measured over launch and capture register pairs, within each domain
and at every crossing between clk_bs, clk_d2 and clk_d4, and must stay
within 80 ps. The divider's own flops pair only with each other, so the
clock table lists them apart with their offset from the balanced leaves;
every other pair is counted. The cross-ratio arrival spread, the largest
difference between the mean arrivals of clk_bs, clk_d2 and clk_d4, is
held to the same 80 ps. The SRAM clock pins stay on the register trees.
In shift mode one clock, scan_clk on the ``clk_bs`` pin, reaches every
register through the test multiplexers, and every register pair with a
timing path, scan inputs included, is held to the same 80 ps
(``checks/shift_pairs.tcl``); on run C5's finished layout the largest of
82,454 pairs was 62.6 ps at SS and 52.6 ps at FF.
The clock table of insertion and skew per clock at SS and FF, each figure
against its target, comes from the routed layout. As built (run C5, the
finished layout after both ECO rounds, extracted parasitics, one corner per
session), every figure is within its cap.

=========================================== ======= ======= =======
Figure (ps)                                 Cap     SS      FF
=========================================== ======= ======= =======
clk_bs latest sink                          350     340.8   231.7
clk_bs mean                                 --      323.5   210.5
clk_d2 latest sink                          420     364.6   237.3
clk_d4 latest sink                          420     387.1   254.9
skew within clk_bs                          80      39.3    38.7
skew within clk_d2                          80      20.1    17.3
skew within clk_d4                          80      26.3    30.7
skew within pclk                            80      29.4    24.3
clk_bs/clk_d2 crossing pairs                80      42.9    26.1
clk_bs/clk_d4 crossing pairs                80      42.9    33.0
clk_d2/clk_d4 crossing pairs                80      36.4    29.7
cross-ratio arrival spread                  80      48.2    31.2
=========================================== ======= ======= =======

The clk_bs latest sink keeps 9.2 ps under its cap, less than the 15 ps of
the budget in section 6.3. The divider flops sit on the early tap at
91.6 ps (SS), 232 ps before the mean clk_bs leaf, and pair only with each
other. ``clk_d4_out`` at the port is given for the current layout in the
integration notes, section 3.

6.5 Port timing
---------------

The port budgets and the time they leave inside the block are given below.
Input budgets count from the mean clock arrival at the port registers, and
the beam outputs from ``clk_d4_out`` at its pin. Minimum input and output
delays are 0 ps, so every port has its own hold check. Every input is driven
by BUFx2_ASAP7_75t_R and every output is loaded with 10 fF.

============================= =========== ============ ===================================
Ports                         Clock       Budget (ps)  Left inside the block (ps)
============================= =========== ============ ===================================
``elem_in``                   clk_bs      input 375    833 - 375 - 25 = 433
``sync_in``                   clk_bs      input 335    833 - 335 - 25 = 473
``beam_out``, ``beam_valid``  clk_d4_out  output 1650  3333 - 1650 - 100 = 1583
APB inputs                    pclk        input 5500   10000 - 5500 - 300 = 4200
APB outputs                   pclk        output 5500  10000 - 5500 - 300 = 4200
============================= =========== ============ ===================================

The output registers and the ``clk_d4_out`` buffer share one light clk_d4
branch at the east edge, so the 1,583 ps of the beam outputs is spent almost
entirely on clock to output and the wire to the pin. The hold side is the
harder one. Because the minimum output delay is 0, ``clk_d4_out`` must reach
its pin no later than the output registers' clock plus their minimum clock
to output, less 10 ps. Otherwise hold buffers are added on all 129 outputs.
``rst_n`` and ``presetn`` are asynchronous and enter through synchronizers.
``test_mode`` and ``scan_en`` are static and set by case analysis. The scan
ports are timed in shift mode only.

7 Modes
=======

The block has the two timing modes below, each with its own SDC file.

====== =========== ========= ========================================== ===================================
Mode   test_mode   scan_en   Clocks                                     Constraints
====== =========== ========= ========================================== ===================================
func   0           0         clk_bs, clk_d2, clk_d4, clk_d4_out, pclk   flow/constraints/uaru_dbf_func.sdc
shift  1           1         scan_clk on port ``clk_bs``, 100 MHz       flow/constraints/uaru_dbf_shift.sdc
====== =========== ========= ========================================== ===================================

In shift mode the divider and pclk multiplexers select clk_bs, so one clock
shifts every chain, and the SRAM enables are held low. Both modes are timed
at SS, TT and FF.

8 Resets and crossings
======================

8.1 rst_n
---------

``rst_n`` resets the clk_bs, clk_d2 and clk_d4 domains. It reaches the
balanced clk_bs logic through one ``dbf_sync`` and the divider through a
second one on the early tap. Control registers take a synchronous reset, so
that every register can be a scan flop, and datapath registers have no reset
and flush within the pipeline depth. The sequence seen at the ports is given
in the interface document, section 6.1. It is built as follows.

#. The balanced synchronizer puts the clk_bs side in reset. The input
   registers are cleared, so every sample up to edge R+1 (step 4) enters as
   0, and strobes are ignored.
#. The counters keep running, except in the resets named in the interface
   document, section 6.1, step 3. The clk_d2 and clk_d4 resets are set from
   clk_bs registers under the rule of section 2, so both domains see clock
   edges while in reset and ``beam_valid`` is cleared while ``clk_d4_out`` still
   runs.
#. The sequencer then stops the counters at a wrap and clears the phase
   counter with the common enable low (interface document, section 6.1,
   step 2). The divider's own reset brings the divider to its reset value
   (section 6.2), so both counters read 0 and are held, and ``clk_d4_out``
   stops low. A divided clock's phases before the first release of rst_n
   follow the interface document, section 4.1. The sequencer then reads
   ``beam_valid`` back into clk_bs, and if it is not seen at 0, runs the
   sequence again from the cleared counters, as step 3 of the same section
   gives. That read is one more timed path from clk_d4 into
   the balanced clk_bs leaves.
#. The common enable stays low while both synchronizers release. Let R be
   the first edge that samples rst_n high. Both synchronizers have released
   four edges after R at the latest, and the enable rises only for edge
   R+9. The divider and the phase counter therefore start on the same edge,
   whatever the synchronizers' resolution.
#. The balanced synchronizer releases after edge R+1. The registers that it
   resets, among them the input registers, the code-error flags, the strobe
   count, the PENDING shadow and the table port arbiters, leave reset at
   edge R+2. The strobe logic and the counters start at F = R+8, and
   ``beam_valid``'s start counts only the clk_bs edges on which the counters
   advance, from the first one after they start, so a hold delays it with
   the output. The clk_d2 and clk_d4 domains leave reset at least 8 cycles
   after F, clocked by the running divider.

Two synchronizers that release one cycle apart would otherwise start the
divider and the phase counter one cycle apart for good, and the lock
assertion cannot see this in RTL simulation, where both release together.
Holding both counters with the enable low until both resets have certainly
ended removes the case by construction. STATUS.CORE_RESET is the balanced
synchronizer's state as seen from pclk, so the clk_d2 and clk_d4 domains
can still be in reset when it falls (interface document, section 5.5.1).

The minimum rst_n pulse (interface document, section 6.1) is set by the pclk
side. The clk_bs side enters reset within 3 cycles of rst_n falling. pclk
sees this within three pclk edges (36 cycles), returns its request toggles
to idle at the next pclk edge (12 cycles), and the idle toggles reach the
clk_bs receivers through a synchronizer (3 cycles). The last idle toggle
therefore arrives at most 54 cycles after rst_n falls, which is 6 cycles
inside the minimum pulse and 7 cycles before the clk_bs side can leave reset
after edge R+1. Steps 1 to 3 fit inside the same pulse from any power-up
state, as the interface document states in section 6.1.

8.2 presetn
-----------

``presetn`` resets the pclk domain. It reaches the pclk registers through a
two-stage ``dbf_sync``, so they are held in reset up to the second pclk
rising edge after presetn rises. An access that starts in the first pclk
cycle after presetn rises ends its setup phase on that edge. The APB slave
therefore registers nothing in the setup phase and acts in the access phase
only, so that this access is still served. The synchronized presetn state
also crosses into clk_bs and clk_d4. presetn leaves the request toggles as
they are, and a receiver that sees it drops the request in flight
(interface document, section 6.3). The clk_bs shadow of PENDING is cleared,
and the data path keeps running on its active weights.

The pclk side stops sending requests within three pclk edges of presetn
falling, and the last request sent must reach every receiver while that
receiver still sees presetn. The minimum presetn pulse of five pclk cycles
(interface document, section 6.2) leaves two pclk cycles, or 24 clk_bs
cycles, for this, against the three edges that a toggle needs to pass a
synchronizer. With a shorter pulse that request could reach a receiver
after it had stopped seeing the reset and be acted on afterwards. This
assumes that every receiver's clock runs. A clk_d4 receiver whose clock is
held by strobes can miss the whole pulse. The kept toggles make that
harmless. No toggle changes under presetn, so the receiver sees no request
that was not sent, and the request in flight carries the command that
presetn set, which the clk_d4 side ignores (interface document, section
6.3).

8.3 Crossings
-------------

Every crossing of the block is listed below. Multi-bit data crosses only
while held, qualified by a toggle handshake, and single bits cross through
``dbf_sync``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 48 28

   * - From
     - To
     - Content
     - Scheme
   * - pclk
     - clk_bs
     - table write (staging row, table, row), table read (table, row, word),
       pending beam states, error flag clear, strobe count request
     - toggle handshake, data held
   * - clk_bs
     - pclk
     - table read word and strobe count, from their hold registers
     - held, qualified by the acknowledge
   * - clk_bs
     - pclk
     - 16 sticky code-error flags, rst_n state
     - ``dbf_sync`` per bit
   * - pclk
     - clk_bs, clk_d4
     - presetn state
     - ``dbf_sync``
   * - pclk
     - clk_d4
     - capture arm, capture read (buffer, sample, half)
     - toggle handshake, data held
   * - clk_d4
     - pclk
     - capture read word, from its hold register
     - held, qualified by the acknowledge
   * - clk_d4
     - pclk
     - capture state (armed, running, done)
     - ``dbf_sync`` per bit
   * - port
     - clk_bs, pclk
     - ``rst_n`` (balanced and early tap), ``presetn``
     - ``dbf_sync`` as reset synchronizer

Paths between clk_bs, clk_d2 and clk_d4 are synchronous and timed, and are
not crossings in this sense. The pclk crossings are bounded to one clk_bs
period, so held data has settled before its toggle can be seen on the far
side, which waits at least two cycles of its own clock.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 1.5:1 rectangle sized so that the placed, scan-inserted
netlist and the macros fill 53% of the core. At the estimate of section 13 it
is derived as follows.

================================================== ============
Item                                               Area (um2)
================================================== ============
12,950 scan flops at about 0.38 um2                4,921
37,850 other cells at about 0.1 um2                3,785
four weight tables, 33.25 x 84.0 each              11,172
two capture buffers, 16.72 x 42.0 each             1,404
total                                              21,282
core at 53% utilization                            40,156
================================================== ============

A 1.5:1 core of 40,156 um2 is 245.4 x 163.6 um, so the core is about
245 x 164 um. The first synthesis replaces the estimate, and the outline is
then derived again by the same rule.

The outline was fixed at RTL freeze at 254.016 x 170.640 um (die), and
release 2.0 keeps it. Its netlist has fewer cells than release 1.1's, so it
fills about 51% of the core at placement. On the fixed outline the
floorplan check judges the die against it and the utilization only against
the ceiling of 54.5% (53% and the check's tolerance of 1.5 points).

9.2 Regions
-----------

A weight table is 84 um tall, so two cannot stand one above the other in a
164 um core. The four tables therefore stand in a row along the north edge,
in beam order from west to east, and each beam's logic sits under and beside
its own table. The regions are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Region
     - x (um)
     - Contents
   * - West column
     - 0 to 20
     - input registers, down-conversion, broadcast and strobe registers,
       ``dbf_clkgen``, start of the clk_bs trunk
   * - Beam column b
     - 20 + 45b to 65 + 45b
     - channel with the SRAM input, read and hold registers beside the table
       pins, table b above, multiply sites, trees, deserializer and halfband 1
       of beam b below the table
   * - South-centre strip
     - 60 to 200
     - halfband 2 of every beam and both capture buffers, about 44 um tall
       along the south edge, so that the clk_d4 tree reaches no further than
       the clk_d2 tree
   * - East region
     - 200 to 245
     - output registers at the east edge on a light clk_d4 branch with the
       ``clk_d4_out`` buffer, ``dbf_apb_regs`` in the north-east under the
       APB pins

Under the estimate, one beam's logic takes about 1,400 um2 of cells. A beam
column over the strip offers about 2,200 um2 outside its table, the table's
halo and the strip, so beam columns 1 to 3 fill to about 64% and the strip
to about 58%, while the west column and the east region stay below 15%. The 256-bit
read word travels at most about 100 um to its 16 multiply sites, with a full
cycle for it. The down-converted bus runs west to east below the tables.

9.3 Macro placement
-------------------

The macros are placed as below, all in orientation R0 with their pins facing
west. The positions are those of the estimated outline, and the floorplan
script derives them from the core by the same rules.

================ ===================================== ==========================
Instance         Lower-left corner (um)                Reason
================ ===================================== ==========================
``u_wt<b>``      x = 31.5 + 45b, north edge 2 um       11.5 um channel on the
                 below the core's north edge           west side of each table
``u_cap0``       about (100, 2)                        near halfband 2 of beams
                                                       0 and 1
``u_cap1``       about (160, 2)                        near halfband 2 of beams
                                                       2 and 3
================ ===================================== ==========================

A table and its channel take 44.75 um of the 45 um column. Every macro has a
2 um halo, and soft blockages close the mouths of the channels so that only
the registers that serve the pins are placed there.

9.4 Pins
--------

The pins are placed on the edges below. The clk_bs pin is at mid-height on
the west edge, and a buffered trunk takes the clock to the central root that
feeds every tree.

====== ===== ======== ========================================================
Edge   Pins  Layer    Order
====== ===== ======== ========================================================
west   51    M4       ``elem_in`` in element order, ``clk_bs`` at mid-height,
                      ``sync_in`` and ``rst_n`` beside it
east   130   M4       ``beam_out`` in beam order, ``clk_d4_out`` and
                      ``beam_valid`` at the centre of the group
north  83    M5       APB pins east of the last table (x above 200 um)
south  34    M5       scan pins, ``test_mode`` and ``scan_en``, outside the x
                      span of the capture buffers
====== ===== ======== ========================================================

10 Power grid
=============

The block has one supply pair, VDD and VSS, which reaches the chip on M9.
The grid is built from the layers below (``flow/scripts/pdn.tcl``). The
widths and pitches started from the kit's grid, and the static IR check of
the routed design decides them.

====== ============================= =========== ===========
Layer  Use                           Width (um)  Pitch (um)
====== ============================= =========== ===========
M1, M2 followpin rails               0.018       0.54
M5     core straps, and straps over  0.12        2.7 (core),
       the macros to their M4 rails              5.4 (macros)
M6     core straps                   0.288       2.7
M7     joins M6 to M8                0.544       10.8
M8     top mesh                      1.6         21.6
M9     top mesh and block pins       1.6         21.6
====== ============================= =========== ===========

The pitch is that between straps of one net. The kit's grid has 5.4 um on
M5 and M6 and M7 only under the M9 straps (21.6 um); on run C5's layout
that left the block's own drop at 1.33% on VDD, over its 1% share, and the
denser grid took the same layout to 0.91% (runs/ir_share.rst).
M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um,
since the default arrays break the deck's cut spacing. Signals route on M2
to M7, and M8 and M9 carry power only. For IR analysis the supplies are fed
at points under an assumed bump array, 50 um
apart for each rail, with VSS offset from VDD by 25 um in both directions.
Each bump is taken as a 16 um pad on the nearest M9 strap of its net,
joined to it along its length at five points 4 um apart (``make
bump-sources`` writes the points for the sign-off run). Fed at one point a
bump, the routed run C3 read 3.50% on VDD and 3.20% on VSS, most of it
spreading in the thin M9 straps around each point. Each weight table is assumed to draw 3 mW and each capture buffer 1.5 mW.
The standard-cell power is taken from the workload bench run. The static drop
must stay within the specification's 3% per rail for the block and the chip
together, and the block's own share is set in the integration notes,
section 5.

11 Threshold voltages
=====================

LVT is the first threshold voltage, for flops, clock buffers and logic.
RVT serves non-critical logic. SLVT is used only where repair needs it and
must stay at or below 32% of instances. The divided-tree cells of section 6.3
are the only SLVT cells placed on purpose.

12 Design for test
==================

Every flop off the divider's early tap is a scan flop (SDFH or SDFL),
swapped and stitched by the project's own odb scripts, because the flow's
scan replacement fails on ASAP7. There are 16 chains, balanced by length.
At the estimate of section 13 a chain holds about 810 flops, and a full
load takes about 8.1 us at 100 MHz. Each chain stays on one clock
tree where it can, and a DLLx1 lockup latch is inserted where a chain crosses
from one tree to another. The falling-edge flops, which are the SRAM input
registers, go at the heads of the chains ahead of every rising-edge flop, so
that no captured bit is overwritten in the first shift. No run of one
clock domain inside a chain ends on the first stage of a synchronizer, so
that no first stage feeds a lockup latch or a chain's output gate. Clock gates are ICG cells with SE tied to
``scan_en``. ``scan_out`` is tied low in the RTL until the chains are
stitched.

Each chain ends in an AND2 gate of its last flop and ``test_mode``
(``scan_out_gate_N``), placed at its ``scan_out`` pin, and a port buffer
after it (``scan_out_gate_N_buf``). The port follows the
chain when ``test_mode`` is 1 and is held at 0 in functional mode, from
power-up on and through reset.

The registers on the early tap of section 6.2 stay plain flops and are on
no chain. They are found from the netlist, as the registers behind the
sources of clk_d2 and clk_d4 together with every register in the fan-in of
their data pins. A chain through them would make a timed pair between the
early tap and the balanced clk_bs leaves, far beyond the skew limit of
section 6.4. The registers left out are listed below.

=========================================== ====== ==========
Registers                                   Flops  Cell
=========================================== ====== ==========
``u_clkgen.div_d2``, ``u_clkgen.div_d4``    2      DFFHQx4
``u_clkgen.div_age[27:1]``                  27     DFFHQNx1
``u_clkgen.u_sync_div`` (both stages)       2      DFFHQNx1
=========================================== ====== ==========

In test mode the clock multiplexers bypass everything the divider drives, so
the cost is the faults of these 31 flops and of their own next-state logic,
which nothing on a chain can control or observe. They are 0.3% of the
10,559 flops, and with the 58 gates of that logic they hold about 0.1% of
the block's stuck-at fault sites, counted as connected cell pins.

13 Size and budgets
===================

The estimate below set the first outline. Its cell counts include the flops.

================================================================== ======= ============
Unit                                                               Flops   Cells
================================================================== ======= ============
Front end, divider, resets                                         250     1,000
Weight path, 4 beams (read, active, SRAM inputs, staging, hold)    3,400   6,800
Weighting, 4 beams                                                 1,300   6,000
Adder trees and deserializers, 8                                   1,300   7,000
Halfband 1, N1 = 11, 8 streams                                     2,400   12,000
Halfband 2, 15 taps, 8 streams                                     3,200   14,000
Output, capture, register file, crossings                          1,100   4,000
Total                                                              12,950  50,800
================================================================== ======= ============

The estimate leaves out the local copies of the down-converted samples in the
beam columns (256 flops). The first synthesis replaces the estimate. Its
cell and flop counts, and the N1 chosen from them, are recorded in the run
table in runs/ and in the record of that synthesis run.

14 Risks
========

The risks below follow from the data flow and the targets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Plan
   * - 256-bit read word from a tall macro to 16 multiply sites
     - read register within 5 um of the read pins, a full cycle for the copy
       to the multiply sites
   * - 16-input trees converge on the deserializer at the clk_bs to clk_d2
       crossing
     - trees in three registered stages, deserializer at the tree root, pair
       launched a full cycle early
   * - Divided trees must meet 420 ps and stay within 80 ps of clk_bs
     - central root, divider on an early tap that exchanges no data with
       balanced registers, segment budget, halfband 2 and capture buffers in
       the south-centre strip, divided trees balanced to clk_bs by the
       project's clock script
   * - Hold at the clk_bs to divided-clock crossings, from the 40 ps offset
     - hold repair on those paths, checked at FF
   * - Half-cycle strobe path to the farthest table
     - ``sync_in`` registered beside each table, so the latency stays 4
   * - SRAM timing rests on a typical-only view
     - 10% derate at sign-off, and figures through the macros marked as
       estimates
   * - Local density of about 64% in the beam columns
     - first placement's density map checked before the clock tree
   * - A reset of one domain alone corrupting a handshake
     - each side sees the other's synchronized reset, receivers copy the
       request instead of acting, pslverr while the far side is in reset

15 Power
========

15.1 Starting point
-------------------

Release 1.1 draws 56.04 mW at TT on the workload bench run (run R4, the
sign-off power figure). The table below splits it by what consumes it, from
sign-off's power report and its per-instance listing; the method and the
full breakdown are in the run record of the power baseline.

================================================ ========== =========
Consumer                                         Cells      mW
================================================ ========== =========
SRAMs, power stated by the limits                6          15.00
SRAMs, clock energy of their Liberty             6          15.28
Scan flops                                       10,529     13.51
Clock tree buffers and delay cells               about 850  6.4
Other buffers and repair cells                   about 9,700 1.6
Combinational logic                              about 45,000 4.2
================================================ ========== =========

The SRAM Liberty charges its clock energy on every clk edge, whether
``ce_in`` is set or not. The weight tables run on clk_bs at 1.2 GHz and
are read only at a beam switch or a table access, the capture buffers on
clk_d4 only while a capture runs or is read. Of the flops, the three banks
of each weight table that load only on an enable (the read register at the
SRAM pins, the active weights and the falling-edge write data, 768 flops a
table) draw 4.61 mW together, and they are clocked on every clk_bs edge.

15.2 Targets
------------

Measured on the workload with release 1.1's power settings (func mode, TT,
the same window), the block must draw at most 42.0 mW in total, 75% of
release 1.1, and at most 23.179 mW without the SRAMs' macro power, 90% of
run R4's 25.755 mW (23.1795, rounded down). Every other target of this specification stays as it
is, the insertion caps, skew limits and hold uncertainty of section 6
included. The segment budget of section 6.3 stays the guide for building
the tree. Release 1.1 already missed three of its segments while meeting
every cap, so it is not a target.

15.3 Clock gates
----------------

Every clock gate is an ICG cell behind ``dbf_icg``. Its latch is open
while CLK is low, so the enable must be valid before the rising edge that
it passes, and SE, tied to ``scan_en``, opens the gate for the whole of
scan shift. The gates are listed below.

========================== ======= ============= ================================== =====================
Gate                       Flops   Clock, edge   Enable                             Enable at the gate
========================== ======= ============= ================================== =====================
``u_wtN.u_sram.u_gate``    SRAM    clk_bs, rise  ``sram_ce`` and not test mode      half cycle, from the
                                                                                    falling-edge register
``u_capN.u_sram.u_gate``   SRAM    clk_d4, rise  ``sram_ce`` and not test mode      half a clk_d4 cycle
``u_wtN.u_gate_read``      256     clk_bs, rise  ``strobe_read``                    full cycle
``u_wtN.u_gate_weights``   256     clk_bs, rise  ``strobe_load``                    full cycle
``u_wtN.u_gate_write``     256     clk_bs, fall  ``access_start`` and write         full cycle
========================== ======= ============= ================================== =====================

The SRAM gates use the SRAM's own ``ce_in`` signal, which the falling-edge
input register launches half a cycle before the edge, so the gate passes
exactly the edges on which the macro acts. Each gate takes the place of the
leaf buffer copy that fed the macro's clock pin, beside the pin, and the
pin stays on its register tree as section 6.4 requires.

The bank gates replace the enables of the banks' flops, so the flops
become plain scan flops without a hold multiplexer. The read and weight
gates take the banks' former enables. The write data bank loads on the
falling edge after the edge that accepts a write request, so its gate opens
on that rising edge, with the request itself as enable, one cycle before
the old load register. The old load registers are removed. Each bank gate
stands at the clock root beside the head buffers of section 6.3 and drives
a tree of its own, which the clock script balances with the clk_bs tree of
the same edge. The leaf balance of step 4 takes in the gated trees'
leaves, and each gated tree moves with its edge's tree in step 5. The
gates hang on one buffer at the trunk end (``clk_bs_gates_buf``), because
the trunk's wire is resistive and twelve gate clock pins at its far end
made every sink about 75 ps later. Their clock pins stay off the trunk
while the tree builder runs, since it moves each gate to the centre of its
bank. The enable of a gate at the root is launched from a balanced leaf,
230 to 280 ps after the gate's own clock arrives at SS, so its path from
the register at the far table (about 175 um) has about 530 ps, and its
hold is met by that offset.

The same gates act in every mode as follows.

- Scan shift: ``scan_en`` opens every gate, so every chain shifts through
  the gated banks exactly as through the others, and the SRAMs see clock
  edges with ``ce_in`` low.
- Capture in test mode: each bank gate follows its enable, which comes
  from scan flops. The SRAM gates stay closed, because ``ce_in`` is held low
  in test mode.
- rst_n: ``strobe_read``, ``strobe_load`` and the port arbiter are cleared,
  and ``sram_ce`` falls at the next falling edge, so every weight-table
  gate closes. The capture buffers' gates close once the capture control
  leaves its running state, which rst_n clears.
- presetn: no gate reads an APB-domain signal directly. A request crossing
  at the moment presetn falls completes or is cancelled as the interface
  document states, and the write gate opens only for a request that the
  table accepts.
- Mode change: SE enters the gate's latch like the enable, so a gate that
  is closed when ``scan_en`` rises passes every rising edge after the next
  low phase of its clock. ``scan_en`` is held by case analysis in both
  modes of section 7 and is not timed, so it must settle at least one scan
  clock period (10 ns) before the first shift edge.

clk_d4_out is not gated, and its path is unchanged.

15.4 Other measures
-------------------

Each measure below was weighed against its saving, from the breakdown of
section 15.1, and its cost.

============================== ================== ============================================ ==========
Measure                        Saving (mW)        Cost                                         Taken
============================== ================== ============================================ ==========
SRAM clock gates               up to 15.3         6 ICG cells, none on the tree's latency      yes
Weight-table bank gates        about 5            12 ICG cells, 12 gated trees, delay cells    yes
                                                  to balance them
Read-data hold registers       0.19 at most       4 gates and trees for 128 flops              no
Capture write data, clk_d4     below 0.1          2 gates on the falling clk_d4 tree           no
APB registers, pclk            below 0.1          gates on the pclk tree                       no
Hold buffers HB1xp67 to        below 0.1          none, the cells are the kit's hold buffers   yes, for
HB4xp67 in place of BUFx2                                                                      area
Vt and drive strength          up to 0.5          slack on the swapped paths                   no
============================== ================== ============================================ ==========

Release 1.1's finished layout holds 6,648 BUFx2 hold cells, and the power
listing of run R4 gives them 0.09 mW. Of the 6,303 placed at its clock
tree stage, 87% sit on the divided-clock crossings and the outputs, where
the flow's two-corner timing gives the fast corner the slow corner's
latency up to the divider, and about 10% on scan inputs. Their cost is
area, so repair may now use the kit's hold buffers, which give more delay
per cell. Leakage is 0.93 mW at TT in all, so Vt
swapping saves little and is left for a later release.
