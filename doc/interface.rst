..
   ==========================================================================
   interface.rst
   Ports, registers and port-visible behaviour of uaru_dbf
   ==========================================================================

===========================
Uaru-DBF interface
===========================

1 Overview
==========

``uaru_dbf`` takes sixteen five-level sigma-delta streams at 1.2 GS/s on its
west edge and drives four beams of 16-bit I/Q samples at 300 MS/s on its east
edge, together with the 300 MHz clock that times them. An APB3 slave on the
north edge loads the weight tables, selects the beam states and reads the
capture buffers. This document gives every rule that a testbench needs. The
clock tree, floorplan and derivations are in the specification.

Times are counted in rising edges of ``clk_bs``. Edge *n* is the edge at which
an input register samples its port. A sample captured at edge *n* is called
sample *n*.

2 Ports
=======

The ports below are grouped by die edge. ``elem_in`` bits 3e+2 to 3e carry
element e. ``beam_out`` bits 32b+15 to 32b carry beam b's I sample and bits
32b+31 to 32b+16 its Q sample.

=========== ============ ===== ===== ============ ==================================
Edge        Port         Width Dir   Timed by     Function
=========== ============ ===== ===== ============ ==================================
west        clk_bs       1     in    --           1.2 GHz sample clock
west        rst_n        1     in    async        reset of clk_bs, clk_d2, clk_d4
west        sync_in      1     in    clk_bs       sync strobe, active high
west        elem_in      48    in    clk_bs       16 samples, 3-bit two's complement
east        beam_out     128   out   clk_d4_out   four beams, I and Q
east        beam_valid   1     out   clk_d4_out   beam_out holds a valid sample
east        clk_d4_out   1     out   --           forwarded 300 MHz clock
north       pclk         1     in    --           100 MHz APB clock
north       presetn      1     in    async        APB reset, active low
north       psel         1     in    pclk         APB3
north       penable      1     in    pclk         APB3
north       pwrite       1     in    pclk         APB3
north       paddr        12    in    pclk         byte address
north       pwdata       32    in    pclk         APB3
north       prdata       32    out   pclk         APB3
north       pready       1     out   pclk         APB3
north       pslverr      1     out   pclk         APB3
south       test_mode    1     in    static       0 in functional mode
south       scan_en      1     in    static       0 in functional mode
south       scan_in      16    in    scan clock   chain inputs
south       scan_out     16    out   scan clock   chain outputs
=========== ============ ===== ===== ============ ==================================

In functional mode ``test_mode`` and ``scan_en`` are held at 0. ``beam_out``
and ``beam_valid`` change after each rising edge of ``clk_d4_out`` and are
sampled by the receiver on the next rising edge.

3 Data path
===========

3.1 Input codes
---------------

Each element sample is a 3-bit two's complement code. The legal values are -2
to +2. An illegal code is saturated as below and sets the element's sticky
error flag (register ``CODE_ERR``).

======= ======== ============
Code    Value    Used as
======= ======== ============
011     +3       +2, flagged
100     -4       -2, flagged
101     -3       -2, flagged
======= ======== ============

3.2 Down-conversion
-------------------

A 2-bit phase counter gives every sample its LO phase p. The phase of sample n
is the counter value after edge n. With the sample value x:

===== ============= ==========
p     rail          value v
===== ============= ==========
0     I             +x
1     Q             +x
2     I             -x
3     Q             -x
===== ============= ==========

This is I = x cos(p pi/2) and Q = x sin(p pi/2), after the reference paper on
bit-stream digital beamforming (section Digital Down Conversion and Phase
Shifting, Figure 4).

3.3 Weighting and summation
---------------------------

Row bits 16e+7 to 16e of a weight table hold wI of element e and bits
16e+15 to 16e+8 hold wQ, both 8-bit two's complement. The products of sample
v of element e for one beam are:

======== ================ ================
Rail     I product        Q product
======== ================ ================
I        v * wI           v * wQ
Q        -(v * wQ)        v * wI
======== ================ ================

Each product lies in -512 to 511 (10 bits). The I and Q sums over the 16
elements, sI(n) and sQ(n), are 14-bit signed values.

3.4 Decimation
--------------

Both halfband filters are linear-phase FIR filters with integer coefficients
at a scale of 2048. Halfband 1 has N1 taps and halfband 2 has 15. The block
is built with N1 = 7, the size nearest the plan at the first synthesis. The
RTL parameter also accepts 11 and 15.

=========== ======================================================================
Filter      Coefficients h[0] to h[N-1]
=========== ======================================================================
HB1, N1=7   -69 0 581 1024 581 0 -69
HB1, N1=11  14 0 -105 0 603 1024 603 0 -105 0 14
HB1, N1=15  -3 0 27 0 -126 0 614 1024 614 0 -126 0 27 0 -3
HB2         -5 0 35 0 -139 0 621 1024 621 0 -139 0 35 0 -5
=========== ======================================================================

For each beam and rail, with s(n) the sum of sample n in the frame of
section 4.2:

.. code-block:: text

   a1[m] = sum over k of h1[k] * s(2m + 1 - k)
   y1[m] = (a1[m] + 256) >>> 9                       16-bit signed
   a2[r] = sum over k of h2[k] * y1(2r + 1 - k)
   y2[r] = saturate16((a2[r] + 256) >>> 9)           16-bit signed

``>>>`` is an arithmetic shift, so the rounding is half up. ``saturate16``
clamps to -32768 and 32767. y1 never leaves 16 bits for legal input. Output
y2[r] has the newest sample 4r+3 and depends on samples 4r-24-N1 to 4r+3
(35 samples for N1 = 7). The DC gain from s to y2 is 16.

3.5 Output timing
-----------------

Output y2[r] of a frame with origin F (section 4.2) is launched on
``beam_out`` at the ``clk_d4`` rising edge that coincides with edge
F+4r+3+31, that is, 31 edges after its newest sample was captured. The
receiver samples it at the next ``clk_d4_out`` rising edge, four edges later.
One I/Q pair per beam leaves on every ``clk_d4_out`` cycle.

4 Clocks, phase and strobes
===========================

4.1 Divided clocks
------------------

``clk_d2`` and ``clk_d4`` are derived from a divider that stays locked to the
phase counter. ``clk_d4`` is high while the counter reads 2 or 3, and
``clk_d2`` is high while it reads 0 or 2. So ``clk_d4`` rises where the
counter steps from 1 to 2, and ``clk_d2`` where it steps from 1 to 2 and
from 3 to 0. ``clk_d4_out`` is ``clk_d4`` forwarded. In steady state each
high and each low time of ``clk_d4_out`` is exactly two ``clk_bs`` periods.
A hold (section 4.3) after a single strobe stretches one high or low time by
one to three ``clk_bs`` periods, and further strobes during a hold stretch it
further. No high or low time is ever shorter than two periods, except from
power-up to the release of the first rst_n, where a power-up state can cut a
phase to one ``clk_bs`` period.

4.2 Frame
---------

A frame origin F is an edge after which the phase counter reads
(n - F) mod 4 after every edge n. Every strobe sets a new frame whose origin
is the strobe's own edge, modulo 4. The end of rst_n also sets one
(section 6.1).

4.3 Sync strobe
---------------

A strobe is every ``clk_bs`` edge k at which ``sync_in`` is sampled high.
Two consecutive high edges are two strobes. Strobes are ignored while
rst_n is in effect and up to edge R+7, and acted on from edge F = R+8 on
(section 6.1).

A strobe does two things.

* Beam switch. For every beam b the table row at the pending beam state of
  beam b (register ``PENDING``) is read, and that row weights sample k and
  every later sample until the next strobe. The first product with the new
  weights is registered at edge k+4, so the beam-switch latency is 4
  ``clk_bs`` cycles.
* Phase. A target counter is set to 1 at edge k+1 and steps on every edge.
  From edge k+2 on, both counters advance at an edge only if the phase
  counter equals the target counter before that edge, and hold otherwise.
  This rule is normative. For a strobe outside a hold, with the phase
  counter at p after edge k, the counters hold at edges k+2 to k+1+p (none
  if p = 0), and from edge k+2+p on the counter reads (n - k) mod 4. A later
  strobe restarts the target, so the last strobe sets the frame.

A strobe outside a hold that finds the counter at 0 after its own edge
(p = 0) changes only the weights. Strobes every 4j cycles therefore never
disturb the output. A strobe during a hold always sets a new frame.

4.4 Output after a strobe that moves the phase
----------------------------------------------

When p is not 0, the samples around the strobe are paired and decimated out of
step. An output whose contributing samples were all captured before edge k-8
equals y2 of the old frame. An output whose contributing samples were all
captured at or after edge k+6 equals y2 of the new frame. The outputs between
these are not specified (12 of them for N1 = 7, 13 for N1 = 11 and 14 for
N1 = 15). ``beam_valid`` stays 1 through them.
Old-frame outputs launched after edge k+1 are delayed by the p held cycles.

5 Registers
===========

5.1 Map
-------

Addresses are byte addresses. ``paddr[1:0]`` is ignored. Every access to an
address not listed completes at once with ``pslverr`` = 1, reads 0 and
changes nothing. A write to a read-only register, a read of a write-only
register and a CAP_CTRL write with ARM = 0 complete at once with
``pslverr`` = 0 and change nothing, and such reads return 0. Bits that the
map does not list read 0, and writes to them are ignored. The table lists
each register's access type and reset value after ``presetn``.

========== ============== ====== ============ =============================================
Offset     Name           Access Reset        Content
========== ============== ====== ============ =============================================
0x000      ID             RO     0x44424601   block identifier
0x004      STATUS         RO     --           bit 0 CORE_RESET, bit 1 CAP_ARMED,
                                              bit 2 CAP_RUNNING, bit 3 CAP_DONE
0x010      PENDING        RW     0            bits 8b+7 to 8b: pending state of beam b
0x014      STROBE_COUNT   RO     --           bits 15:0: strobes since rst_n, wrapping
0x018      CODE_ERR       RW     --           read: bits 15:0 sticky flag of element e;
                                              write any value: clear every flag
0x020      TABLE_ADDR     RW     0            bits 7:0 ROW, 9:8 TABLE, 12:10 WORD
0x024      TABLE_WRITE    WO     --           write any value: write the staging row
0x028      TABLE_READ     RO     --           row bits 32i+31 to 32i of row ROW of
                                              table TABLE, for i = WORD (the bits
                                              that STAGEi holds)
0x040      STAGE0         RW     0            staging row bits 31:0
...        ...            ...    ...          STAGEi at 0x040+4i holds bits 32i+31 to 32i
0x05C      STAGE7         RW     0            staging row bits 255:224
0x060      CAP_CTRL       WO     --           bit 0 ARM, bit 1 START (section 5.5)
0x064      CAP_ADDR       RW     0            bits 7:0 SAMPLE, bit 8 BUFFER, bit 9 HALF
0x068      CAP_READ       RO     --           selected half of a capture word
========== ============== ====== ============ =============================================

STATUS bit 0 is 1 while the clk_bs side is in reset as seen from pclk.
Bits 1 to 3 follow the capture state (section 5.5). They reach pclk through
synchronizers, two or three pclk cycles after the change.

5.2 Wait states and errors
--------------------------

ID, STATUS, PENDING reads, CODE_ERR reads, TABLE_ADDR, STAGE0 to STAGE7 and
CAP_ADDR complete with no wait state. The accesses below cross to another
clock and hold ``pready`` low until the far side has acted.

================= ================================================ ==================
Access            Completes when                                   Far clock
================= ================================================ ==================
PENDING write     the clk_bs shadow holds the new states           clk_bs
STROBE_COUNT read the count has been copied into a hold register   clk_bs
CODE_ERR write    the flags are clear, and seen clear in pclk      clk_bs
TABLE_WRITE       the staging row has been written to the table    clk_bs
TABLE_READ        the word is in the read-data hold register       clk_bs
CAP_CTRL arm      the capture is armed, or started when START = 1  clk_d4
CAP_READ          the word is in the capture hold register         clk_d4
================= ================================================ ==================

Each crossing access above ends with ``pslverr`` = 1 and reads 0 when
STATUS.CORE_RESET is 1 at its setup phase, becomes 1 while it waits, or
reads 1 at the pclk edge that completes it. In the first case it has no wait
state and no effect. In the others it may have had its effect. A CAP_CTRL
arm, with either value of START, also ends with ``pslverr`` = 1 and no
effect while a capture is armed or running. CAP_READ ends with
``pslverr`` = 1 and reads 0 while a capture is armed or running.

A TABLE_WRITE whose request reaches the table before the clk_bs side enters
reset writes its row all the same. That is the case when rst_n falls more
than three ``clk_bs`` cycles after the setup phase and no strobe holds the
port off in between (section 5.3). When it falls within three ``clk_bs``
cycles of the setup phase, or while strobes hold the write off, either row
content is correct. The reply then follows STATUS.CORE_RESET at the
completing edge, so ``pslverr`` = 0 always comes with the row written, and
``pslverr`` = 1 can come with the row written when rst_n fell from 2.1 to
4.2 pclk cycles before the completing edge
(``make resets`` measures this window). When rst_n falls before the setup
phase, the row is not written and the reply is ``pslverr`` = 1.

5.3 Weight tables
-----------------

There are four tables, one per beam, each of 256 rows of 256 bits. A row is
written whole from the staging row. A table write proceeds as follows.

#. Write STAGE0 to STAGE7.
#. Write TABLE_ADDR with TABLE and ROW.
#. Write TABLE_WRITE. The access completes after the row is written.

A read writes TABLE_ADDR with TABLE, ROW and WORD, then reads TABLE_READ.
The word is held in a register that only such reads load, so strobes during
the read never change the returned data.

The tables keep their contents through rst_n and presetn. Their contents after
power-up are undefined.

The table port is shared between strobes and APB accesses. A strobe always
has the port on its cycle, and an APB access that meets it waits one
``clk_bs`` cycle. Strobes on consecutive edges hold off an APB access for as
long as they last. The outcomes are:

* A strobe captured after a TABLE_WRITE has completed uses the new row.
* A strobe captured while a TABLE_WRITE on its row is in flight uses the old
  row or the new one. The order is free.
* A TABLE_READ returns the row as it stood when the read reached the table.
  Strobes do not change table contents, so a read returns the written data
  however many strobes arrive during it.

5.4 Pending beam states
-----------------------

PENDING holds one 8-bit row index per beam. A write updates the pclk copy and
completes once the clk_bs shadow holds the same value. Every strobe captured
after the write has completed uses the new states. A strobe captured while
the write is in flight uses the old states or the new ones, the same for all
four beams. A read returns the pclk copy.

5.5 Capture buffers
-------------------

Buffer 0 records beams 0 and 1 and buffer 1 beams 2 and 3. Each holds 256
samples of 64 bits.

================ =========================================
Word bits        Content of buffer c
================ =========================================
15:0             beam 2c, I
31:16            beam 2c, Q
47:32            beam 2c+1, I
63:48            beam 2c+1, Q
================ =========================================

HALF = 0 reads bits 31:0 and HALF = 1 bits 63:32.

Writing CAP_CTRL with bit 0 = 1 arms both buffers (state ARMED) and clears
CAP_DONE. Arming only prepares the buffers. The first strobe captured on or
after the clk_bs edge that coincides with the clk_d4 edge on which the arm is
acted on starts both (state RUNNING), so a strobe captured before the access
completes can start them. If that strobe is captured at edge k, sample 0 is
output y2[0] of the new frame, whose newest sample is k+3, and samples 1 to
255 are the 255 outputs after it. A further strobe captured at one of the 33
edges after the starting or the latest restarting strobe (edges k+1 to k+33
for a strobe at k) restarts the count, so sample 0 is then y2[0] of that
strobe's frame. Two terminals armed alike and strobed together therefore
record the same instants. The buffers enter DONE on the clk_d4 rising edge
that launches sample 255, as in section 5.5.1.

An arm while ARMED or RUNNING ends with ``pslverr`` = 1 and changes nothing.
The state is judged as it stands before the clk_d4 edge on which the arm is
acted on, so an arm acted on at the edge on which a capture enters DONE is
refused. A refused arm has the wait states of an accepted one. Capture state
is reset by rst_n only. STATUS bits 1 to 3 pass separate synchronizers, so
for one pclk cycle around a change of state a read can show two of them set,
or none.

rst_n, presetn and test mode leave the buffers' words as they are, apart
from those that a capture running when rst_n falls writes before it stops.
Their contents after power-up are undefined.

5.5.1 Start by register write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CAP_CTRL write with ARM = 1 and START = 1 starts both buffers without a
strobe, for bring-up and for calibration with the strobe line idle. START is
new in release 1.1. A write with START = 0 behaves exactly as in release 1.0,
and a write with ARM = 0 changes nothing, whatever the value of START.

The write crosses to clk_d4 like an arm. Let S be the pclk rising edge that
samples its setup phase and A the clk_d4 rising edge on which it is acted on.
With the clk_d4 domain out of reset, A is the third or fourth clk_d4 rising
edge after S. Which of the two is not specified, because the request passes
a two-stage synchronizer. On edge A, with no capture armed or running, both
buffers enter RUNNING without passing ARMED, and CAP_DONE is cleared. Sample
i of each buffer (i = 0 to 255) is the word that ``beam_out`` launches on the
(i+1)-th clk_d4 rising edge after A, which the receiver samples at the next
clk_d4_out rising edge. Edges are counted in clk_d4 here, so a hold that
stretches clk_d4 changes no sample number. The buffers enter DONE on the
256th clk_d4 rising edge after A. STATUS.CAP_ARMED stays 0 throughout.

The access holds ``pready`` low until the start has been acknowledged.
``pready`` is 1 after the fourth or fifth pclk rising edge after A, and the
access completes with ``pslverr`` = 0 on the next pclk rising edge. A STATUS
read whose setup phase follows the completion reads CAP_RUNNING = 1 until
two or three pclk cycles after the 256th clk_d4 edge after A, and
CAP_DONE = 1 from then on.

The table lists the outcome wherever the start meets another request.

========================================== ===============================================
Start by register write meets               Outcome
========================================== ===============================================
a strobe captured in the clk_d4 cycle of    the capture starts on edge A as above and the
A or in the cycle before or after it        strobe never starts or restarts it. The strobe
                                            acts on the data path as usual, so samples
                                            around a phase move are the unspecified
                                            outputs of section 4.4
a strobe during the capture                 no restart and no change to the sample count.
                                            The buffers record whatever ``beam_out``
                                            launches
a capture armed (ARMED) or RUNNING,         ``pslverr`` = 1 and no change, for a start and
whichever way it was started                for a plain arm alike
DONE, or no capture since rst_n             the capture starts. DONE is no obstacle to
                                            either kind of arm
rst_n low before the access completes       the capture state is IDLE after the reset,
                                            whether or not edge A was reached. The access
                                            ends with ``pslverr`` = 1 if STATUS.CORE_RESET
                                            becomes 1 before it completes (section 5.2).
                                            When rst_n falls within three pclk cycles of
                                            the completion, either reply is correct
presetn low before the access completes     the access is abandoned. The capture has
                                            started if edge A came before presetn reached
                                            the clk_d4 side, and otherwise never starts
                                            because of this write. Which of the two is
                                            free. Capture state is kept through presetn
setup phase in the first pclk cycle in      served normally: the capture starts and the
which an access is served after rst_n       access completes with ``pslverr`` = 0. A is
(section 6.1) or after presetn (6.2)        the third or fourth clk_d4 rising edge after
                                            S, or later while the clk_d4 domain is still
                                            in reset or while the access waits as
                                            section 6.3 states. Samples launched before
                                            ``beam_valid`` first rises after rst_n hold
                                            words that are not specified
a capture entering DONE on edge A          refused, as the state before edge A is RUNNING
a CAP_READ while the capture runs           ``pslverr`` = 1 and reads 0, as in release 1.0
========================================== ===============================================

5.6 Error flags and strobe count
--------------------------------

CODE_ERR bit e is set by every illegal code of element e and stays set until
a CODE_ERR write or rst_n. A flag reads 1 in every CODE_ERR read whose setup
phase is sampled at the fourth pclk rising edge after the illegal sample, or
later, until it is cleared. STROBE_COUNT counts strobes that were acted on.

6 Resets
========

6.1 rst_n
---------

rst_n is asynchronous and active low. It must be held low for at least 60
``clk_bs`` cycles (50 ns) with ``clk_bs`` running. Until ``clk_bs`` has run
for those 60 cycles, STATUS and the crossing accesses are not specified.
pclk may stop between accesses. rst_n must also last five cycles of a
running pclk, unless presetn is still low when pclk starts. The effects of
rst_n, in order:

#. The clk_bs side enters reset within three ``clk_bs`` edges of rst_n
   falling. From then on strobes are ignored (section 4.3), and the element
   inputs are ignored up to edge R+1 (step 4), so every such sample is
   taken as 0. Samples from edge R+2 on are taken as they come, and an
   illegal code among them sets its flag.
#. Unless step 3 says otherwise, the counters and the divided clocks run on
   for 22 ``clk_bs`` edges after the clk_bs side enters reset, with the clk_d2 and clk_d4 domains in
   reset. ``beam_valid`` is driven 0 and is sampled 0 by at least one
   ``clk_d4_out`` rising edge. The counters then stop at the next wrap of
   the phase counter and are cleared at the 28th edge, and ``clk_d4_out``
   stops low.
#. When the counters stand cleared and ``beam_valid`` is not seen at 0, as
   after a power-up that finds the counters stopped, the sequence runs once
   more. The counters run for 18 edges from their cleared state with both
   domains in reset, so ``clk_d4_out`` runs and ``beam_valid`` is driven 0,
   and they stop again at a wrap. From any power-up state the sequence ends
   within 57 ``clk_bs`` edges of the clk_bs side entering reset, inside the
   minimum pulse, and ``beam_valid`` is 0 at every ``clk_d4_out`` rising
   edge from R until it first rises. The counters do not run in a reset
   that the clk_bs side enters before F of the previous release, nor after
   a power-up whose state leaves them stopped with ``beam_valid`` at 0.
   ``clk_d4_out`` then has no edge in that reset and ``beam_valid`` stays 0,
   and after such a power-up the clk_d2 and clk_d4 domains enter reset at
   the first clk_d4 rising edge after R.
#. Let R be the first ``clk_bs`` edge that samples rst_n high. The clk_bs
   side leaves reset after edge R+1. The phase counter reads 0 after edges
   up to R+8 and advances from edge R+9. The frame origin is F = R+8, and
   the divider starts in step with the counter.
#. The clk_d2 and clk_d4 domains leave reset at least 8 ``clk_bs`` cycles
   after F, before their first data.
#. ``beam_valid`` first rises with y2[r0], the first output of this frame
   whose samples were all captured at or after F, where r0 is the least r
   with 4r-24-N1 >= 0 (8 for N1 = 7). It rises on the (r0+9)-th clk_d4
   rising edge after F, which launches y2[r0], whatever strobes come
   between F and that edge. With no strobe holding the counters, that is
   edge F+4r0+34 (F+66 for N1 = 7). A hold delays ``beam_valid`` together
   with the output. ``beam_valid`` then stays 1 until the next rst_n.

From two to three pclk cycles after rst_n falls until the clk_bs side leaves
reset, STATUS.CORE_RESET reads 1. While it does, every crossing access ends
with ``pslverr`` = 1, PENDING reads 0 and its clk_bs shadow is 0, the strobe
count and capture state are cleared, and the table contents and the active
weights are kept. In the first rst_n after power-up, STATUS bits 1 to 3 are
not specified while STATUS.CORE_RESET reads 1. The code-error flags are cleared up to edge R+1. The
active weights are unknown after power-up until the first strobe.
STATUS.CORE_RESET falls within four pclk cycles after the clk_bs side leaves
reset, and an access in the next pclk cycle is served normally. The first
strobe after rst_n uses state 0 of every beam unless PENDING is written
first.

6.2 presetn
-----------

presetn is asynchronous and active low, and must be held for at least five
cycles of a running pclk. It passes a two-stage synchronizer whose first
stage samples on the falling pclk edge. It resets the APB slave and every
pclk register to the values of section 5.1. The slave ignores ``psel``
while it is in reset and registers nothing in an APB setup phase. The
clk_bs shadow of PENDING is cleared to 0 so both copies agree. The request
toggles of the crossings keep their state (section 6.3). The data path
keeps running on its active weights, the capture state is kept, and no
transfer in flight before presetn takes effect afterwards. In particular no
table write, pending-state write, flag clear or arm is performed because of
the reset, whatever the number of transfers before it. An access whose
setup phase is sampled at the third pclk rising edge after presetn rises,
or at a later one, is served normally. With presetn rising before a falling
pclk edge, the second rising edge already serves it.

6.3 Handshakes in reset
-----------------------

Every pclk crossing uses a toggle request and a toggle acknowledge. While a
receiving side sees presetn, it copies the synchronized request into its
last-seen state and acts on nothing, so a request in flight is dropped. A
clk_d4 receiving side whose clock is held by strobes for the whole presetn
pulse does not see it. A request that was in flight is then acknowledged
once clk_d4 runs again, with no effect, because presetn has set the held
command to one that the clk_d4 side ignores.

A new crossing access waits until the previous request on its handshake is
acknowledged. A CAP_READ or CAP_CTRL arm after such a presetn therefore
waits until clk_d4 runs again and is then served normally. CAP_READ returns the
addressed word, and a start is acted on at its edge A (section 5.5.1).

The sending side returns its toggles to idle while it sees the receiving
side in reset (rst_n).

7 Scan
======

With ``test_mode`` = 1 the divided clocks and pclk are replaced by
``clk_bs``, the SRAM enables are held low and one scan clock on ``clk_bs``
shifts 16 chains from ``scan_in`` to ``scan_out`` while ``scan_en`` = 1.
The RTL ties ``scan_out`` low until the chains are stitched.

To leave test mode, rst_n and presetn fall while ``test_mode`` is 1, then
``test_mode`` and ``scan_en`` fall, and both resets stay low for their
minimum pulses after that. If ``test_mode`` falls first, the divider and
the phase counter stay out of step until a reset.
