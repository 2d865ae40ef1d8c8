..
   ==========================================================================
   runs.rst
   Table of flow runs of uaru_dbf
   ==========================================================================

=====================
Uaru-DBF flow runs
=====================

Every run below is ``make place`` (ORFS through detailed placement, eight
threads) on the RTL of the commit named, except the C runs: C1 continues P4
through the clock tree and global route, C2 and C3 continue P7 through
detailed routing (C2 stopped with 12 markers, slack from global routing)
and, for C3, fill, extraction and GDS; C4 continues P8 to GDS and through
the timing ECO and fix-up; R1 (release 1.0) is ``make signoff`` of the
commit named from a fresh clone without a stop (``runs/release.rst``), and
R2 the same rebuild in a clone of the commit named; R3 and R4 are release
1.0's ``make signoff`` and release 1.1's ``make cap-start`` with the
``--release`` run, one after the other in one fresh clone
(``runs/release_1_1.rst``). F1, F2 and F3 are the
capture start ECO of release 1.1 on R2's layout (``make
cap-start-layout`` with the ECO scripts of the commit named, RTL of the
patched copy; ``runs/eco_cap_start.rst``), with sign-off's slack. C3's, C4's and C5's clk_bs slack and hold are
``signoff``'s, the worst over both modes and all corners (hold: shift mode,
FF), its other slack the flow's report on the extracted parasitics, and
its DRC count the sign-off deck's on its sample of windows. Slack is setup at the slow corner
with ideal clocks, 5% OCV, the specification's uncertainties and scan flops
in. C1's slack uses global-route parasitics and gives hold at FF. Hold,
overflow and DRC are not measured before the clock tree. Cells count every
placed standard cell with taps, and utilization counts cells, taps and
macros over the core. The X runs are clock-tree trials on the placement of
C4 (X1 to X4) or C5 (X5, X6), without repair, judged only by the clock table
(``runs/clock_closure.rst``). G0 to G4 are supply-grid trials on C5's
finished layout, judged only by the block-only IR drop
(``runs/ir_share.rst``). C6a is ``make signoff`` at commit f047cbb, with
the denser grid built at the floorplan, stopped in detailed routing after
its clock tree came 14 ps later than C5's (``runs/ir_share.rst``,
section 4). C5 is the clean rebuild of ``make signoff``
from placement P9. P1 ran on the draft RTL that commit 67a0704 then
committed. The runs that decided something have run records of their own
beside this table (first synthesis, placement, clock tree, routing).
Release 2.0's runs are on the RTL with clock gates (commit 7a5f92b, the
same RTL at later commits). T1 to T13 are clock-tree trials on its
placement, judged by the clock table of the tree stage
(``runs/power_layout.rst``). L1 ran ``make layout`` and stopped in
detailed routing when its machine was shut down, so its slack and hold
are the flow's at global route. L2 is the same rebuild from synthesis on
a new machine, with the ECO scripts of the commits up to f693d0f, and its
slack and hold are sign-off's; its cells are the standard cells without
taps, fillers and decaps. L3 runs both timing ECO rounds again on L2's
base layout with the ECO of commit ef74dad; its slack and hold are
sign-off's, and its cells are counted as in the power breakdown (all
cells less the physical ones). L4 is ``make layout`` from synthesis on
release 2.1's RTL (commit f1126b0) with the flow of 3dbddb7 and the ECO
of a48f1c3, on twelve threads, and L5 runs both timing ECO rounds again
on L4's base layout with the ECO of d3d0b60 (``runs/release_2_1.rst``).
L6 (files of 5b313b9) and L7 (files of 2ead20c) are ``make layout`` from
synthesis on the same RTL. L8 to L11 run the timing ECO again on L7's
base layout: L8 with the files of 88b0108 (own checks only), L9 with
those of 285b063 (stopped by RSZ-0074 in its second functional round),
L10 with 11ca55c (stopped after that round's routing), L11 on L9's
first round with the files of 02effaf, and L12, all three rounds with the
files of 9267872, which release 2.1 signed off (``runs/release_2_1.rst``,
sections 10 to 12). Their slack and hold are sign-off's.

===== ======== ===== ========== ============ ============ ========== ====== ====== ====== ====== =========
Run   RTL      N1    Stage      clk_bs WNS   clk_bs TNS   Worst      Hold   Overfl DRC    Cells  Util.
                                (ps)         (ps)         other (ps)
===== ======== ===== ========== ============ ============ ========== ====== ====== ====== ====== =========
P1    draft    11    placed     -292.8       -235,702     pclk -1800 --     --     --     68,755 52.2%
P2    67a0704  7     placed     -167.6       -106,780     pclk -1806 --     --     --     64,547 53.7%
P3    44b7cc3  7     placed     -123.4       -5,830       clk_d4 +63 --     --     --     63,727 53.5%
P4    6d5232d  7     placed     -15.9        -15.9        clk_d4 +70 --     --     --     64,331 53.6%
C1    6d5232d  7     glob. rt.  +11.4        0            clk_d4 +16 +19.6  0      --     --     --
P5    f012cc5  7     placed     -51.1        -7,016       clk_d4 +63 --     --     --     64,631 52.3%
P6    d11ca34  7     placed     -34.2        -471         clk_d4 +72 --     --     --     63,841 53.5%
P7    d1562c0  7     placed     -31.6        -60.2        clk_d4 +87 --     --     --     65,342 52.5%
C2    d1562c0  7     det. rt.   +10.3        0            clk_d4 +44 +5.0   0      12     --     --
C3    d1562c0  7     GDS        +16.7        0            clk_d4 +56 -46.3  0      0      65,565 53.7%
P8    7cd783f  7     placed     -29.7        -32.8        clk_d4 +67 --     --     --     64,750 52.3%
C4    7cd783f  7     GDS, ECO   +16.0        0            clk_d4 +45 +3.8   0      0      66,075 54.2%
X1    7cd783f  7     tree       --           --           --         --     --     --     --     --
X2    7cd783f  7     tree       --           --           --         --     --     --     --     --
X3    7cd783f  7     tree       --           --           --         --     --     --     --     --
X4    7cd783f  7     tree       --           --           --         --     --     --     --     --
P9    7cd783f  7     placed     -7.3         -7.3         clk_d4 +65 --     --     --     64,790 52.3%
X5    7cd783f  7     tree       --           --           --         --     --     --     --     --
C5    7cd783f  7     GDS, ECO   +21.3        0            clk_d4 +43 +4.1   0      0      67,442 54.4%
X6    7cd783f  7     tree       --           --           --         --     --     --     --     --
G0-4  7cd783f  7     grid       --           --           --         --     --     --     --     --
C6a   7cd783f  7     det. rt.   --           --           --         --     0      --     --     --
C6    7cd783f  7     GDS, ECO   +18.0        0            --         +3.1   0      0      67,568 54.4%
R1    b62295a  7     GDS, ECO   +18.0        0            --         +3.1   0      0      67,568 54.4%
R2    2cca203  7     GDS, ECO   +18.0        0            --         +3.1   0      0      67,568 54.4%
F1    1de3455  7     func. ECO  -5839.7      -6,725       --         +2.6   0      0      --     --
F2    bad7495  7     func. ECO  +18.0        0            --         +3.2   0      0      --     --
F3    11eedec  7     func. ECO  +18.1        0            --         +3.1   0      0      --     --
R3    6dcfb03  7     GDS, ECO   +18.0        0            --         +3.1   0      0      67,568 54.4%
R4    6dcfb03  7     func. ECO  +18.1        0            --         +3.1   0      0      --     --
T1-13 7a5f92b  7     tree       --           --           --         --     --     --     --     --
L1    7a5f92b  7     glob. rt.  +10.1        0            --         +5.9   0      --     --     --
L2    f693d0f  7     GDS, ECO   +18.8        0            --         +4.8   0      0      60,330 --
L3    ef74dad  7     ECO        +18.8        0            --         +5.0   0      0      60,314 --
L4    f1126b0  7     GDS, ECO   +4.0         0            --         -3.1   0      0      --     --
L5    f1126b0  7     ECO        +6.5         0            --         +4.7   0      0      --     --
L6    f1126b0  7     GDS, ECO   +0.3         0            --         +1.3   0      0      --     --
L7    f1126b0  7     GDS, ECO   +24.0        0            --         +4.1   0      0      --     --
L8    f1126b0  7     ECO        --           --           --         --     0      0      --     --
L9    f1126b0  7     ECO, stop  --           --           --         --     --     --     --     --
L10   f1126b0  7     ECO, stop  --           --           --         --     0      --     --     --
L11   f1126b0  7     ECO        +26.6        0            --         +5.0   0      0      --     --
L12   f1126b0  7     ECO        +28.4        0            --         +5.0   0      0      --     --
===== ======== ===== ========== ============ ============ ========== ====== ====== ====== ====== =========
