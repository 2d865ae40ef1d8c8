..
   ==========================================================================
   release.rst
   Release 1.0: run R1, make signoff of commit b62295a without a stop
   ==========================================================================

=====================================
Run record: release 1.0 (run R1)
=====================================

1 What was run
==============

A fresh clone of commit b62295a with an empty ``build/`` on a new machine
(15 cores, 48 GiB), ``signoff`` 1.6d. ``make signoff`` ran once without a
stop, from 14:12 to 18:35 UTC: synthesis, floorplan, placement, scan, clock
tree, global and detailed routing (12 threads), fill, GDS, both timing ECO
rounds (eco_func, eco), ``make views``, ``signoff run
signoff/uaru_dbf.toml`` and ``make final-checks``; exit status 0. Beside
the final checks, ``signoff run signoff/uaru_dbf.toml --release --out
build/signoff/release`` ran on the same build; exit status 0.

2 Results
=========

Both sign-off runs printed:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uaru_dbf: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run with ``runs/signoff.csv`` (run C6's
figures) and passed; the figures line equals run C6's (setup +18.0 ps, hold
+3.1 ps, power 56.036 mW, 59,602 synthesis cells). The rebuilt check found
the committed LEF and Liberty equal to the views just built, and the three
rebuilt Liberty files are byte-identical to the committed ones, so the
clk_d4_out arc stays 311.2 / 240.6 / 202.7 ps at SS / TT / FF.

Own checks of ``make final-checks`` (all passed):

=============================== ======= ============= =============
Figure (ps)                     Cap     R1 SS         R1 FF
=============================== ======= ============= =============
clk_bs latest sink              350     345.6         234.7
clk_d2 latest sink              420     362.7         237.6
clk_d4 latest sink              420     392.2         261.5
clk_d4_out                      420     342.5         220.3
worst pair within a domain      80      33.2          40.7
worst crossing pair             80      52.4          40.2
cross-ratio arrival spread      80      54.0          35.3
shift-mode pairs                80      56.1          56.1
=============================== ======= ============= =============

Latency comparison: 10,562 pins within 0.000 ps of sign-off's at SS and FF
with both definitions of the divided clocks. Every figure equals run C6's:
the flow repeats exactly at its fixed thread counts, and the three ECO
resumptions of run C6 did not change its result.

3 Not run, and open weaknesses
==============================

``make bad-inputs``, ``make ir-block`` and ``make grid-trial`` are not part
of ``make signoff`` and were not run on R1 (their figures stand from run
C6). The shift-mode pair figure is again 56.1 ps at both corners, on the
pair from the falling-edge write-data register ``u_wt1.sram_wdata[75]``
into weight table 1's SRAM (``wd_in[75]``); why it does not move with the
corner is not explained.
