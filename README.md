# Uaru-DBF

Uaru-DBF is the digital beamformer of a Ku-band phased-array terminal receiver
chip, built as one flat ASAP7 block. It takes sixteen five-level bandpass
sigma-delta streams at 1.2 GS/s, down-converts them with the quarter-rate LO,
weights them for four beams with multiplexers, sums the elements per beam and
decimates by four in two halfband stages. Four beams of 16-bit I/Q samples
leave at 300 MS/s with the forwarded 300 MHz clock. Four 256x256 weight tables
hold 256 beam states each, a sync strobe switches beams in 4 clk_bs cycles,
two 256x64 buffers capture outputs for array calibration, and an APB3 register
file runs on its own clock.

![Routed uaru_dbf, run L12](runs/route.png)

The picture shows the finished layout of run L12 (release 2.1, signed
off: L7's base layout, then three timing ECO rounds, see section
"Release 2.1"), supplies hidden: the four weight tables along the north
edge, the two capture buffers in the south, element inputs on the west
edge, beam outputs on the east edge, APB on the north.

## Status

Release 2.1 mends four defects at the resets and the clk_d4 crossing
(section "Release 2.1" below, `runs/release_2_1.rst`) and is signed off
on run L12: `signoff run signoff/uaru_dbf.toml --record` printed SIGNOFF
PASS uaru_dbf: 29 passed (not applicable: frozen, antenna, levels,
faults, record), with setup +28.4 ps and hold +5.0 ps worst over both
modes and all corners, and both power goals met. Every own check passed
on L12 (clock tables at SS and FF, shift pairs, scan shift, four-state
reset of the netlist, reset cases, Vt share, floorplan and scan, abstract
check, latency comparison, chip-level hold margins), and each failed on
its bad input (`make bad-inputs` on L12). The hand-off views in `views/` and the
recorded figures in `runs/signoff.csv` are L12's. L12 is `make layout`
with the files of 9267872: L7's base layout (`make layout` from synthesis
with the files of 2ead20c, whose flow up to the finished route is
unchanged at the head) and all three timing ECO rounds
(`runs/release_2_1.rst`, section 12). Its clk_bs insertion at SS is 342.6
ps, 7.4 ps under the cap, within release 2.0's bound of 4.2 ps.
A fresh clone of 9267872 with an empty `build/` rebuilt L12 with `make
layout` (about two hours beside the sign-off runs): the base layout's and
each ECO round's databases and the final netlist have equal checksums,
the final SPEF differs only in its date line, and KLayout's layout
comparison found the two final GDS files equal (`runs/release_2_1.rst`,
section 12). CI passed in 719 s on a fresh clone of 321e2d6 with an
empty HOME, whose files equal the head's but for this sentence.

Figures of releases 1.0 and 1.1 are from commit 6dcfb03 and the runs
named with them. Figures of release 2.0 are from run L3: L2's base layout
(files of commit f693d0f, whose flow inputs up to the finished route are
unchanged since), both timing ECO rounds and the views with the files of
commit ef74dad, and sign-off and own checks with the files of commit
7112514, whose flow and ECO are those of ef74dad
(`runs/power_layout.rst`, section 9).

Release 2.0 (power recovery) is signed off at the block's sign-off on
run L3: `signoff run signoff/uaru_dbf.toml --record` printed SIGNOFF PASS
(29 passed; not applicable: frozen, antenna, levels, faults, record),
with every own check passing and each own check failing on its bad input
(`make bad-inputs`). Both power goals are met,
every clock cap holds at SS and FF with 9.2 ps of clk_bs margin at SS, and
the pending list is empty. At commit 80db67c, `signoff run
signoff/uaru_dbf.toml --release` on L3's layout printed SIGNOFF PASS
uaru_dbf: 30 passed (not applicable: frozen, antenna, levels, faults),
with the record check passing 18 of 18 against `runs/signoff.csv`. A
fresh clone of ef74dad with an empty `build/` rebuilt with `make layout`
L2's base layout and L3's finished layout bit for bit (equal checksums
of the base `5_1_grt.odb` and `6_final.odb`, and of both ECO rounds'
databases, `runs/power_layout.rst`, section 9.4); the GDS files differ
only in 1,434 bytes near their start, not examined further.

Release 1.0 is commit b62295a (run R1, `runs/release.rst`). Run R3 rebuilt
it from a fresh clone with an empty `build/`: `make signoff`, with the
sign-off run and final checks at commit 6dcfb03 (split sign-off files),
printed SIGNOFF PASS (30 passed; not applicable: frozen, antenna, levels,
faults) with the record check against `runs/signoff.csv` passing 17 of 17,
the rebuilt views byte-identical to `views/`, every own check passing, and
every figure equal to R1's (`runs/release_1_1.rst`, section 2).

Release 1.1 is commit 6dcfb03 (run R4, `runs/release_1_1.rst`). It adds
the capture start by register write (CAP_CTRL bit 1, interface
description, section 5.5.1) as a functional ECO on release 1.0's finished
layout (`eco/cap_start/`, `doc/eco_cap_start.rst`, runs F1 to F3 in
`runs/eco_cap_start.rst`), with the new register `u_apb.command[7]` on
scan chain 10. In the same clone after R3, `make cap-start` (ECO, views,
sign-off, own checks) exited 0, and then

    signoff run signoff/uaru_dbf_cap_start.toml --release

printed SIGNOFF PASS uaru_dbf_cap_start: 31 passed (not applicable:
antenna, levels, faults), exit 0, with `frozen` passing (ports, pins,
outline, placement, clock tree), the ECO's goals met and the record check
passing 17 of 17 against run F3's figures. Every own check passed on the
ECO layout. Release 1.1 is signed off.

Closed: the specification, interface, review and integration documents;
the reference model and bench; the frozen release 1.0 RTL, flow and
constraints; release 1.0 and its rebuild (R3); release 1.1 (R4); the clock
definitions of the insertion figures (specification, section 6.1;
integration notes, section 3); the shift-pair check on active edges; CI in
473 s on a fresh clone of cd61ac9 with nothing beside it (598 s on bc97275
with a release build routing beside it); release 2.0's sign-off on run
L3 (SIGNOFF PASS, and with `--release`), its power goals, clock caps,
shift-pair skews and views; CI in 1,174 s on a fresh clone of 7112514;
release 2.1's four RTL mends, their tests, and its sign-off on run L12
(SIGNOFF PASS with `--record`), its power goals, clock caps with 7.4 ps
of clk_bs margin at SS, chip hold margins and views.

Open: the clock nets that the timing ECO's router rewires (release 2.0
asks that they keep their wires), the items under "Still open for release
2.1", and the known weaknesses below.

## Targets and results

All figures come from run C6 (`runs/clock_closure.rst`, section 6;
`runs/signoff.csv` holds its sign-off figures); the flow is that of commit
2a14802. Run R1 (release 1.0, commit b62295a, `runs/release.rst`) gave the
same sign-off figures, clock table, shift-mode pair skew and latency
comparison; the bump-fed IR and block IR share figures were not rerun on
R1 and stand from C6.

## Release 1.0

Release 1.0 is commit b62295a, built by run R1: `make signoff` from a fresh
clone with an empty `build/`, without a stop, then `signoff run
signoff/uaru_dbf.toml --release`; both sign-off runs printed SIGNOFF PASS.
Setup +18.0 ps and hold +3.1 ps worst over both modes and all corners;
clock table at SS clk_bs 345.6, clk_d2 362.7, clk_d4 392.2, clk_d4_out
342.5 ps, at FF 234.7, 237.6, 261.5, 220.3 ps; power 56.0 mW; 67,568
placed cells at 54.4%. The hand-off views are built by `make views` into
`build/views/`; the committed LEF and Liberty equal R1's, and the Liberty's
clk_d4_out arc is 311.2 / 240.6 / 202.7 ps at SS / TT / FF.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at least 1.0 I/Q pair per beam per clk_d4 cycle | 1.0 | `signoff` bench figure |
| Beam-switch latency | at most 6 clk_bs cycles | 4 | `signoff` bench figure |
| Setup, func and shift, SS / TT / FF | no negative slack | func +18.0 / +70.6 / +102.4 ps | `signoff` slack |
| Hold, func and shift, SS / TT / FF | no negative slack | +12.3 / +8.6 / +3.1 ps (shift FF) | `signoff` slack |
| Clock-pin slew at TT | at most 60 ps | 50.9 ps | `signoff` clocks |
| Insertion delay, maximum, SS | 350 ps clk_bs, 420 ps clk_d2, clk_d4, clk_d4_out | 345.6, 362.7, 392.2, 342.5 ps | `make clock-table-ss` |
| Insertion delay, maximum, FF | as above | 234.7, 237.6, 261.5, 220.3 ps | `make clock-table-ff` |
| Skew within domains, SS / FF | 80 ps | at most 33.2 ps SS, 40.7 ps FF | `make clock-table-ss/-ff` |
| Skew at crossing pairs, SS / FF | 80 ps | at most 52.4 ps SS, 40.2 ps FF | `make clock-table-ss/-ff` |
| Cross-ratio arrival spread, SS / FF | 80 ps | 54.0 ps SS, 35.3 ps FF | `make clock-table-ss/-ff` |
| Shift-mode pair skew, SS / FF | 80 ps | 59.6 / 43.5 ps on active edges (run R2; 56.1 ps at both with the old check) | `make shift-pairs-ss/-ff` |
| Clock table against sign-off's latencies | within 1 ps | 0.000 ps on 10,562 registers, SS and FF, both clock definitions | `make latency-compare` |
| Outline | fixed at RTL freeze | die 254.016 x 170.640 um = 43,345 um2 | `signoff` goal die_area_um2 |
| Utilization | 53% at the start | 54.4% finished | `signoff` placement |
| SLVT share | at most 32% of instances | 9.83% | `make vt-share-final` |
| Static IR drop, bump-fed | 3% per rail | 1.53% VDD (10.7 mV), 1.27% VSS (8.9 mV) | `signoff` ir |
| Block IR share, fed along M9 | 1% per rail (integration notes) | 0.91% VDD (6.4 mV), 0.50% VSS (3.5 mV) | `make ir-block` |
| Power, workload, TT | (reported) | 56.0 mW, 30.3 mW of it the macros' stated power | `signoff` power |
| Routing and DRC | no violations | 0 router violations, 0 DRC violations (deck on the tool's sample of windows) | `signoff` routing and drc |
| Abstract | model agrees with the routed block | within 0.2 ps at SS and FF (5 ps allowed); clk_d4_out 311.2 / 240.6 / 202.7 ps at SS / TT / FF | `make abstract-check`, `abstract-check-tt` |

## Release 1.1

`make cap-start` builds release 1.0's layout if it is missing, applies the
RTL and bench patches to a copy (`make cap-start-src`), synthesizes it,
finds the changed cones (`eco/cap_start/cone_diff.py`), edits the finished
database, gives the new register its scan twin, places the new cells in
filler space, joins the new register to a scan chain, routes only the
changed nets (`eco/cap_start/eco.tcl`), writes the views (`make
cap-start-views`, committed in `views/cap_start/`), runs `signoff` on
`signoff/uaru_dbf_cap_start.toml` and the own checks. Figures are from run
R4 (release 1.1, commit 6dcfb03, on run R3's layout), equal to run F3's
(commit 11eedec scripts, on run R2's layout).

| Target | Bound | Run R4 | Source |
|---|---|---|---|
| Cells added | at most 55 (47 synthesized, 8 for repair) | 50 (47 and 3 branch buffers) | `signoff` goals |
| Nets rerouted | at most 236 | 169 | `signoff` goals |
| Cells moved | 0 | 0 (32 removed, 0 resized) | `signoff` frozen |
| Setup, hold, both modes, all corners | no negative slack | +18.1 ps, +3.1 ps | `signoff` slack |
| Router violations, DRC | none | 0, 0 | `signoff` routing, drc |
| Clock table SS, insertion | 350 / 420 ps, within 2 ps of R1 | 345.8, 363.3, 392.8, 343.1 ps (R1 + 0.2 to 0.6) | `make clock-table-ss` |
| Clock table FF, insertion | as above | 234.7, 237.9, 261.8, 220.6 ps (R1 + 0 to 0.3) | `make clock-table-ff` |
| Skews and crossings, SS / FF | 80 ps, within 2 ps of R1 | at most 53.2 / 40.7 ps | `make clock-table-ss/-ff` |
| Shift-mode pairs, SS / FF | 80 ps | 59.8 / 43.6 ps | `make shift-pairs-ss/-ff` |
| Scan shift, four-state reset, Vt share | pass | pass, pass, 9.82% | own checks |
| Floorplan and scan check | pass | pass: 10,529 scan flops in 16 chains of 658 to 659 | `flow/check_floorplan.py` |
| Abstract check, latency comparison | pass | within 0.2 ps; 10,563 pins within 0.001 ps | `make abstract-check`, `latency-compare` |
| Bench, coverage, mutants on the patched RTL | pass | 12 runs pass, lines 100%, mutants 30/30, control 19/20 | `signoff` |

The ECO's cells moved, added and nets rerouted are sign-off's `frozen`
figures against release 1.0's finished database.

## Release 2.0

Release 2.0 keeps release 1.1's function and outline and adds clock gates
on the six SRAM clocks and on the twelve weight-table banks that load only
on an enable (specification, section 15), the kit's hold cells for
repair, and 540 spare cells (integration notes, section 8). Run L2 built
it with `make layout` from synthesis. Run L3 ran both timing ECO rounds
again on L2's base layout with the ECO of commit ef74dad, which keeps the
hold cells to hold repair and takes delay cells off clk_bs leaves that
come out over 341 ps at SS, and then `signoff run signoff/uaru_dbf.toml
--record` and the own checks (`runs/power_layout.rst`, sections 5 and 9).
Power before and after is given below, from sign-off at TT on the
workload.

| Figure | Release 1.1 (R4) | Release 2.0 (L3) | Goal |
|---|---|---|---|
| power_mw | 56.037 | 34.391 | at most 42.0, met |
| power_mw less macro_power_mw | 25.755 | 18.549 | at most 23.179, met |
| SRAMs, Liberty part | 15.282 | 0.842 | |
| Clock tree cells | 6.597 | 4.043 | |
| Register clock pins (estimate) | 11.136 | 6.548 | |
| Hold cells | 6,648 cells, 0.090 | 4,454 cells, 0.084 | |

By measure, the SRAM gates save about 14.4 mW and the bank gates about
6.9 mW (clock pins and their leaf buffers). These splits are estimates
from the groups of two layouts that differ in every measure, not runs
that differ in one measure alone.

| Target | Bound | Run L3 | Source |
|---|---|---|---|
| Sign-off, func and shift, SS / TT / FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks (L2: `electrical` failed) | `signoff` |
| Setup, hold, both modes, all corners | no negative slack | +18.8 ps, +5.0 ps | `signoff` slack |
| Slew and capacitance | within the limits | pass (L2: 12 and 4 pins over) | `signoff` electrical |
| Routing, DRC, LVS, IR | pass | pass | `signoff` |
| Clock table SS, insertion | 350 / 420 ps | clk_bs 340.8, clk_d2 360.4, clk_d4 397.8, clk_d4_out 414.5 ps | `make clock-table-ss` |
| Clock table FF, insertion | as above | 229.4, 233.2, 263.1, 251.4 ps | `make clock-table-ff` |
| Skews and crossings, SS / FF | 80 ps | at most 59.1 / 46.1 ps | `make clock-table-ss/-ff` |
| clk_bs margin at SS | at least 4.2 ps | 9.2 ps | `make clock-table-ss` |
| Shift-mode pairs, SS / FF | 80 ps | 58.2 / 48.2 ps | `make shift-pairs-ss/-ff` |
| Scan shift, four-state reset, Vt share | pass | pass, pass, SLVT 12.74% | own checks |
| Floorplan check | pass | pass | `flow/check_floorplan.py` |
| Abstract check, latency comparison at SS and FF | pass | pass; 10,547 pins within 0.001 ps | own checks |
| Chip-level hold margins | cover every port | pass at SS, TT and FF | `make hold-margin` |
| Own checks on bad inputs | each fails | each fails, `make bad-inputs` exit 0 | `make bad-inputs` |
| Bench, coverage, mutants | pass | pass | `signoff` |
| CI | about 20 minutes | pass, 1,174 s on a fresh clone of 7112514 with an empty HOME, beside a release build and a sign-off run | `.ci/run` |

Nothing is open in `signoff/pending`. Still open for release 2.0: the ECO
router's rewiring of unchanged clock root nets (the release asks that the
clock nets keep their wires; see the known weaknesses). `make bad-inputs` first
failed on L3: the chain-breaking input tied SI of a spare flop, which is
on no chain, so scan shift passed; it now breaks a flop that the chain
list names.

## Release 2.1

Release 2.1 keeps release 2.0's function, outline and flow and mends four
defects (interface description, sections 5.2 and 6.1 to 6.3):

- A crossing access that completes while STATUS.CORE_RESET reads 1 ends
  with `pslverr` = 1 and reads 0.
- `beam_valid` first rises with y2[r0] whatever strobes hold the counters
  before it.
- presetn leaves the request toggles as they are, and a new crossing access
  waits until the previous request is acknowledged, so a clk_d4 receiver
  held by strobes through presetn cannot acknowledge a new request at once.
- From any power-up state `beam_valid` is 0 at every `clk_d4_out` rising
  edge from R on.

`make resets` holds one case for each defect, and the four-state reset
check judges every control output from R. The table gives the results on
the RTL before the mends (f4012fc) and on the mended RTL (f1126b0), from
the runs recorded in `runs/release_2_1.rst`, section 3.

| Check | RTL of f4012fc | RTL of f1126b0 |
|---|---|---|
| `make resets`, crossing access cut by rst_n | fail: 18 of 742 accesses with `pslverr` = 0 | pass |
| `make resets`, strobe holds before y2[r0] (N1 = 7, 15) | fail: first 1 one output early | pass |
| `make resets`, presetn during a strobe train | fail: stale word, no capture start | pass |
| `make resets`, power-up with the counters stopped (8 states) | fail: `beam_valid` 1 or unknown at R+10 | pass |
| `make reset4`, from R, three starts | fail: `beam_valid` unknown or 1 at R+10 | pass |
| Bench, coverage, mutants (`signoff --only lock,design,bench,coverage,mutants`) | pass | pass |

The layout was built again from synthesis (run L4, then L6 and L7 with
mended scan stitching), and the timing ECO grew to three rounds: two
functional rounds, the second on the first round's extracted wires, then
the shift round (runs L5 to L12, `runs/release_2_1.rst`, sections 4 to
12). The ECO now gives `clk_d4_out` its own branch root and a plain port
buffer, routes again only the nets of a reconnected cell's changed pins,
asks the APB outputs' longest paths to arrive 0.35 ns after pclk in the
first round, puts a hold cell on each APB output's shortest path in the
second, and splits the tree buffer ahead of a late clk_bs leaf or clock
gate that has no delay cell left to take off. The table gives L12's
figures against release 2.0's.

| Target | Bound | Release 2.0 (L3) | Release 2.1 (L12) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | `signoff` |
| Setup, hold, both modes, all corners | no negative slack | +18.8, +5.0 ps | +28.4, +5.0 ps | `signoff` slack |
| Power, workload, TT | at most 42.0 mW | 34.391 mW | 34.401 mW | `signoff` power |
| Power less the SRAMs | at most 23.179 mW | 18.549 mW | 18.559 mW | `signoff` power |
| Clock table SS, insertion | 350 / 420 ps | 340.8, 360.4, 397.8, 414.5 ps | 342.6, 378.6, 409.8, 327.2 ps | `make clock-table-ss` |
| Clock table FF, insertion | as above | 229.4, 233.2, 263.1, 251.4 ps | 239.1, 243.8, 256.1, 208.3 ps | `make clock-table-ff` |
| Skews and crossings, SS / FF | 80 ps | at most 59.1 / 46.1 ps | at most 67.0 / 60.9 ps (FF: pclk; 44.6 ps for the others) | `make clock-table-ss/-ff` |
| clk_bs margin at SS | at least 4.2 ps (release 2.0) | 9.2 ps | 7.4 ps | `make clock-table-ss` |
| Shift-mode pairs, SS / FF | 80 ps | 58.2 / 48.2 ps | 64.3 / 60.9 ps | `make shift-pairs-ss/-ff` |
| Scan shift, four-state reset of the netlist (from R+16), reset cases (4), Vt share | pass | pass | pass, pass, pass, SLVT 12.95% | own checks |
| Floorplan and scan check | pass | pass | pass, 10,524 scan flops in 16 chains | `make check-final` |
| Abstract check, latency comparison | pass | pass | pass; 10,561 pins within 0.001 ps | own checks |
| Chip-level hold need, APB, SS / TT / FF | 220 / 150 / 120 ps | 217.4 / 148.7 / 115.3 ps | 142.8 / 90.8 / 86.5 ps | `make hold-margin` |
| Chip-level hold need, beam outputs, SS / TT / FF | 50 / 35 / 25 ps | 47.6 / 31.6 / 23.0 ps | 49.0 / 32.6 / 23.0 ps | `make hold-margin` |
| Own checks on bad inputs | each fails | each fails | each fails, `make bad-inputs` exit 0 | `make bad-inputs` |

Still open for release 2.1:

- The ECO's second functional round cannot repair the APB outputs against
  their target: in L9 setup repair stopped with RSZ-0074 on the state
  register's net, so that round leaves the target out.
- The `beam_valid` output arc of L5 is slower than release 2.0's (885.0
  against 813.1 ps at SS at its first table point), since its register
  also feeds the reset sequence's read-back register on a clk_bs leaf.
- The tree balance takes a clock net that drives both registers and
  buffers for a leaf, and its delay cells then delay the whole subtree:
  on L6 a gated weight tree went to 510.9 ps that way. Not mended.
- The timing ECO's detailed routing can stop with DRT-1231 on scan
  enable pins of nets it did not change; each such pin is added to
  `flow/eco_access_pins.txt` by hand.
- A reconnected cell's unchanged nets keep their wires, but the ECO's new
  wires can still run beside a long clock net: in L8 the read gate of
  weight table 3 took 5 fF more wire capacitance and its tree 10 ps more,
  which the second functional round now takes off.

## Known weaknesses

- The clk_bs tree meets its cap with 4.4 ps to spare at SS (run C6),
  release 2.0's with 9.2 ps (run L3) and release 2.1's with 7.4 ps (run
  L12), less than the 15 ps that the specification's budget keeps
  (section 6.3). On L12 the latest sink is weight table 3's SRAM clock
  pin, whose gate hangs on 125 um of wire from the copy of its split tree
  buffer, which stands beside the original.
- The block's VDD share keeps 0.09% (0.6 mV) to spare, at a top-row end
  west of weight table 0 where two clock buffers stand 2.1 to 2.3 um of
  rail from a strap (`runs/ir_share.rst`).
- The ECO's timing repair sees split clock leaves without wire on their
  new nets; the next round and sign-off read them extracted.
- The shift-pair check took the later of each clock pin's rise and fall
  latencies, which gave 56.1 ps at SS and FF on the falling-edge pair
  `u_wt1.sram_wdata[75]` into weight table 1's SRAM: 39.8 ps of wire, equal
  at both corners on one SPEF, and cell parts that differed by 0.4 ps the
  other way. On active edges it gives 59.6 ps at SS and 43.5 ps at FF on
  R2's layout.
- The ECO's detailed router rewires the clk_bs root nets next to the
  changed nets (runs F2, F3 and R4); in F3 and R4 that adds 0.6 ps to
  every clk_bs, clk_d2 and clk_d4 sink at SS, which leaves clk_bs 4.2 ps
  under its cap.
- The ECO's cone comparison is exhaustive up to 22 leaves and by random
  vectors above; sign-off's equivalence check proved run F3's netlist.
- The ECO's detailed routing needs about 30 GB and stopped once with
  DRT-1231 on a net it had not touched; the net of the named pin is now
  routed again from the start (`eco/cap_start/access_pins.txt`).
- The flow's own final report of the ECO layout reads -26.1 ps of hold on
  clk_d4 at the fast corner with both corners loaded; sign-off, one corner
  at a time, gives +3.1 ps (run F3).
- Release 1.0's timing ECO routes every wire again from its guide (about
  25 minutes a round), because routing only the changed nets stopped with
  DRT-1231 twice.
- One mutant survives (number 105 in run R1, 106 in earlier runs;
  `rtl/dbf_captrig.sv` line 32). It
  changes the value that the capture-start timer cycles through while idle,
  which starts or restarts nothing, so no test at the ports can see it.
- `signoff`'s DRC ran the kit's deck on its own sample of windows, and the
  kit has no LVS deck: LVS traced metal and vias to the cells' pins. The
  fakeram macros have no layout and count by their LEF.
- Timing of paths through the SRAMs rests on their typical-only Liberty
  views and is an estimate, as `signoff` notes.
- The Liberty models hold late delays only. The integration notes,
  section 7, state the margins that chip hold must take, which `make
  hold-margin` measures on the routed block.
- The flow repairs hold with both corners in one session, where a divided
  clock takes the slow corner's latency up to its divider at the fast
  corner too. Half of release 2.0's hold cells at the tree stage serve
  that error (`runs/hold_buffers.rst`), and the flow's final report reads
  hold misses at `clk_d4_out` that sign-off does not (`runs/power_layout.rst`,
  section 7).
- The capture buffers' SRAM gates pass unknown edges right after power-up,
  since `sram_ce` has no reset, as before gating; `tests/gating` with
  `--strict-powerup` fails on it.
- The timing ECO's detailed router rewires unchanged clock root nets
  beside the nets it routes (runs L2 and L3: `clk_d4_tree`, `clk_bs_tree`,
  `clk_bs_root` and `clk_bs_gates` in the functional round, the last two
  in the shift round), so the clock nets do not keep their wires as the
  release asks. Setting the routing layers before incremental routing
  (L3) did not change it. On L3 it moved the maxima of the unchanged
  trees by at most 0.3 ps at SS (`clk_d4_out` 414.2 to 414.5 ps).
- The clk_bs cap at SS rests on the timing ECO: the tree stage balances
  on placement estimates, and one gated tree came out 16 ps over them
  routed (its gate's long net on M4); the ECO then takes delay cells off
  the late leaves (L3: 29 cells off 29 leaves).
- The flow's own final report of L3 reads -37.8 ps of setup on clk_d4 at
  the slow corner with both corners loaded and the flow's clock
  definitions; the functional SDC at SS alone gives +30.3 ps on that
  path and sign-off +18.8 ps at worst.
- The 31 flops of the divider's early tap are on no scan chain, about 0.1%
  of the block's stuck-at fault sites (specification, section 12).
- From the all-unknown start, the RTL four-state reset check passes
  because Icarus takes the else branch of an `if` whose condition is
  unknown, so the sequence runs again on an unknown `beam_valid`. A
  pessimistic simulation, such as the gate netlist's, cannot clock a known
  `clk_d4` edge in reset from that start: on L4's base netlist
  `clk_d4_out` is unknown until R+2 and `beam_valid` at R+10. The
  netlist's run (`make reset4-netlist`) therefore judges from R+16, as
  the RTL run did before release 2.1.
- A power-up state can cut a divided clock phase to one clk_bs period
  before the first release of rst_n, as the interface description,
  section 4.1, allows. The clock-phase and crossing assertions of the RTL
  judge from the first release of rst_n on.
- `make resets` judges the crossing access cut by rst_n by the time from
  the fall to the completion, not by reading STATUS at the completing edge,
  and the defect lies in a window about 0.15 pclk cycle wide (2 to 3
  failing trials of each kind on the old RTL). It does not check CAP_READ
  data of a crossing access that succeeds there, checks `beam_valid`'s
  first rise by its edge and not by the data of y2[r0], and covers presetn
  during a strobe train only after an odd number of earlier clk_d4
  transfers.
- The forced power-up states of `make reset4` and `make resets` name RTL
  registers, so the netlist run covers only the all-unknown start.

## Tools

The project needs the `signoff` command installed on this machine, which is
its sign-off. It also uses OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with its built-in
`read_slang`, KLayout (GDS), Verilator, Icarus Verilog, Python 3 with
NumPy, ImageMagick for the README pictures, and `unshare` and `mount`
(run as root) for the plain-SDC check of the views.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs two jobs side by side (`.ci/side_by_side`). The function job runs
the model's self-check, the four-state reset simulations, the reset and
crossing cases and the clock gate edge counts, and `signoff
run signoff/uaru_dbf.toml --only lock,design,bench,coverage,mutants`. The
flow job takes the RTL through synthesis, floorplan and global placement
(which stitches the scan chains), runs `signoff --early` on the globally
placed database and the floorplan, scan and Vt checks on it, and `signoff
--only grid,macros` on the floorplan database beside global placement,
because in the globally placed database the cells are not yet on rows and
the supplies of cells added in placement are joined only after detailed
placement. Whether placed cells clear the macros and whether those added
cells reach their supplies is left to `make signoff`. CI times of release
1.1's head are in the section on release 1.1 above; the head's own are
given with release 2.0.

| Command | What it does |
|---|---|
| `make model` | halfband design check and the model's self-check |
| `make cases` | writes the bench vectors in `tests/cases/` |
| `make lint` | Verilator lint of the RTL |
| `make bench` | the bench through `signoff` |
| `make reset4` | four-state reset simulation in Icarus, judged from R, from all-unknown and from two forced power-up states |
| `make resets` | directed reset and crossing cases in Icarus (rst_n during crossing accesses, strobe holds before the first valid output, presetn during a strobe train, power-up with the counters stopped) |
| `make synth`, `make floorplan`, `make place` | the flow, in `build/flow/` |
| `make cts`, `make route`, `make finish` | clock tree, routing (12 threads), fill, extraction and GDS |
| `make layout` | the finished layout: the flow to GDS, then the timing ECO (`flow/scripts/eco.tcl`), two functional rounds and a shift round |
| `make views` | hand-off views in `build/views/` (`make views-commit` copies the LEF and Liberty to `views/`) |
| `make signoff` | the finished layout, the views, `signoff run` against the recorded figures, then every own check |
| `make signoff-record` | as above, renewing `runs/signoff.csv` after a change that moves the figures |
| `make final-checks` | own checks on the finished layout: the reset and crossing cases, scan shift, four-state reset of the netlist, Vt share, floorplan and chains, clock table at SS and FF, abstract check, latency comparison with sign-off, shift-mode pair skew |
| `make latency-compare` | the clock table's per-register latencies against `signoff`'s, at SS and FF, with the divided clocks at the divider registers and at the multiplexers (after a `signoff run`) |
| `make shift-pairs-ss`, `make shift-pairs-ff` | register pair skew in shift mode |
| `make hold-margin` | the chip-level hold margins of the integration notes on the routed block |
| `make gating` | clock gate edge counts in simulation |
| `make power-estimate` | workload power of a stage before routing (`POWER_STAGE`, default 4_cts) |
| `make power-breakdown` | power by clock, unit and Vt from the last sign-off run |
| `make bad-inputs` | each own check on its deliberate bad input, which must fail |
| `make ir-block` | the IR check with the supplies fed along every M9 strap |
| `make bump-sources`, `make mesh-sources` | write the IR feed points (`signoff/uaru_dbf.power.toml` and `uaru_dbf.power_mesh.toml`, generated) |
| `make grid-trial GRID_PDN=... GRID_VARIANT=...` | the finished layout with its supply grid built again from another script, and the block-only IR run on it |
| `make runs/route.png` | the layout picture |

A full `make signoff` takes about three hours on this machine. In run L2,
`make layout` took about 2 hours to the base layout (detailed routing 65
minutes and 27 GB) and each ECO round about 50 minutes. In run L4, on
twelve threads, the base layout took about 70 minutes from synthesis
(detailed routing 25 minutes, 27.8 GB) and both ECO rounds 53 minutes.
In run L12 the three ECO rounds took 61 minutes together on L7's base
layout.

## Rebuilding releases 1.0 and 1.1

The head holds release 1.1's function in `rtl/` and `tb/`, without the
capture start ECO's targets. Each release is rebuilt from its own commit
in a fresh clone with an empty `build/`:

| Release | Commit | Commands |
|---|---|---|
| 1.0 | b62295a | `make signoff`, then `signoff run signoff/uaru_dbf.toml --release` |
| 1.1 | 6dcfb03 | `make cap-start`, then `signoff run signoff/uaru_dbf_cap_start.toml --release` |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench and the SRAM simulation models |
| `model/` | reference model, halfband design, vector generator |
| `tests/` | vectors, reset simulation, scan shift simulation, abstract wrapper, bad inputs for the checks |
| `flow/` | ORFS configuration, constraints by mode, hook scripts, views |
| `checks/` | own checks for targets that `signoff` does not measure |
| `signoff/` | sign-off configurations, the locked limits, the IR feed points, open items |
| `views/` | committed abstract LEF and Liberty models |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, sign-off figures and the layout pictures |
