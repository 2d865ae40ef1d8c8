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

![Routed uaru_dbf, run C4](runs/route.png)

The picture shows the finished layout of run C4 (RTL commit 7cd783f, after
both timing ECO rounds), supplies hidden: the four weight tables along the
north edge with their M6 read wires, the two capture buffers in the south,
element inputs on the west edge, beam outputs on the east edge, APB on the
north.

## Status

The full sign-off run on run C4's finished layout (RTL commit 7cd783f,
flow of commit 0818d98, layout variant eco) printed

    SIGNOFF PASS uaru_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in both modes (func, shift) at SS, TT and FF, and `runs/signoff.csv` holds
its figures. The project's own targets that `signoff` does not measure are
not all met: the clock table misses at SS and FF, and the four-state
netlist reset leaves `scan_out` unknown (Open, below). The RTL is frozen
(commit d1562c0, with one change since, commit 7cd783f, for a failing
test). The figures below come from run C4 unless another run is named;
its records are in `runs/route.rst`.

Closed: the specification, interface and review documents; the bit-exact
reference model and bench vectors; the full-size RTL at N1 = 7; the
self-checking bench of eleven runs with coverage (99.3% of lines, 99.0% of
branches) and mutants; constraints for both modes; the flow from RTL to a
routed, streamed GDS with the project's own floorplan, pin, power-grid,
scan, clock-tree, timing-ECO and fix-up scripts; setup and hold met in
both modes at SS, TT and FF on run C4; full sign-off runs in both modes at
every corner (run C3: FAIL on four checks; run C4: PASS).

Open (each in `signoff/pending`):

- clk_bs insertion delay at SS: 440.0 ps against the cap of 350 ps (run
  C4; C3 had 403.8 ps). The divided clocks meet their 420 ps cap. The
  specification's latency budget leaves no room for the spread of the
  clk_bs tree (specification, section 6.3), and the balance steps of one
  BUFx4 overshot the target by 19 ps in C4.
- The clock table counts the scan path from the divider's early tap into
  the chain-end lockup latch as a clk_bs pair: 260.0 ps at SS and 162.5 ps
  at FF against 80 ps. Every other pair meets 80 ps.
- The four-state reset simulation of the routed netlist leaves `scan_out`
  unknown, because the chains end on datapath registers without reset;
  every functional control output is known from R+16 on run C4.
- The block's own IR share (1% from the M9 pins down, integration notes,
  section 5) has not been measured apart; sign-off measures the drop from
  the bumps.
- Hand-off views (abstract, Liberty timing model with the exported clock's
  latency) are not written yet.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at least 1.0 I/Q pair per beam per clk_d4 cycle | 1.0 | `signoff` bench figure, run C4 |
| Beam-switch latency | at most 6 clk_bs cycles | 4 | `signoff` bench figure, run C4 |
| Bench, 11 runs; coverage; mutants | pass; 90% lines and branches | pass; 99.3% and 99.0%; 100% and 95% caught | `signoff`, run C4 |
| Setup, func and shift, SS / TT / FF | no negative slack | +16.0 / +17.8 / +19.1 ps | `signoff` slack, run C4 |
| Hold, func and shift, SS / TT / FF | no negative slack | +18.8 / +11.0 / +3.8 ps | `signoff` slack, run C4 |
| Insertion delay, maximum, SS | 350 ps clk_bs, 420 ps divided | 440.0 (missed), 384.9, 380.8, clk_d4_out 311.3 ps | `make clock-table-ss`, run C4 |
| Insertion delay, maximum, FF | as above | 292.0, 246.5, 255.2, 200.2 ps | `make clock-table-ff`, run C4 |
| Skew within domains and at crossings | 80 ps | 260.0 ps SS, 162.5 ps FF on the early-tap scan pair (missed); every other pair at most 50.6 ps SS, 29.6 ps FF | `make clock-table-ss/-ff`, run C4 |
| Outline | about 1.5:1 | die 254.016 x 170.640 um = 43,345 um2 (1.489:1) | runs P7, P8, C4 |
| Utilization at the start | 53% | 52.3% placed (P8); 54.2% finished (C4) | `check_floorplan.py`, `signoff` placement |
| SLVT share | at most 32% of instances | 9.72% | `make vt-share-final`, run C4 |
| Static IR drop, bump-fed | 3% per rail | 1.94% VDD (13.6 mV), 1.79% VSS | `signoff` ir, run C4 (16 um pads; one point a bump read 3.50% and 3.20% on run C3) |
| Power, workload, TT | (reported) | 55.1 mW, 30.3 mW of it the macros' stated power | `signoff` power, run C4 |
| Routing and DRC | no violations, signals on M2 to M7 | 0 router violations, 0 DRC violations (deck on the tool's sample of windows) | `signoff` routing and drc, run C4 |
| Scan | 16 chains, shift passes on the final netlist | 16 chains of 659 to 660 flops; zeros, ones and a random pattern shift through each | `make scan-shift`, `make check-final`, run C4 |
| Halfband 1 stopband rejection | (N1 = 7 chosen for size) | 66.5 dB | `make model` |

## Known weaknesses

- The divider fault of RTL d1562c0 (its clock gate opened for the clear
  only in a window that some power-up states skip) passed the bench and
  `signoff`'s gate simulation from random starts, and was found only by
  the four-state simulation of the routed netlist; the forced power-up
  state in `tests/reset4/powerup_divider.v` now covers it on the RTL.
- One mutant survives (number 106, `rtl/dbf_captrig.sv` line 32). It
  changes the value that the capture-start timer cycles through while idle,
  which starts or restarts nothing, so no test at the ports can see it.
- `signoff`'s DRC ran the kit's deck on 94 of the die's 468 windows (its
  own sample), and the kit has no LVS deck: LVS traced metal and vias to
  the cells' pins. The fakeram macros have no layout and count by their
  LEF.
- Timing of paths through the SRAMs rests on their typical-only Liberty
  views and is an estimate, as `signoff` notes.
- The timing ECO and the fix-up were needed because the flow left the
  scan enable, test mode and port buffers unrepaired and named inserted
  buffers badly; the flow now does both after the clock tree, but no run
  has yet gone from RTL to sign-off without the ECO.
- The IR figure depends on the bump model (16 um pads, five feed points
  each); with one point a bump, run C3 read 3.50% and 3.20%.

## Tools

The project needs the `signoff` command installed on this machine, which is
its sign-off. It also uses OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with its built-in
`read_slang`, KLayout (GDS), Verilator, Icarus Verilog, Python 3 with
NumPy, and ImageMagick for the README pictures.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's self-check and the four-state reset simulations, then
`signoff run signoff/uaru_dbf.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement, `signoff --early` on the placed
database, `signoff --only grid,macros` on it, and the floorplan, scan and Vt
checks.

| Command | What it does |
|---|---|
| `make model` | halfband design check and the model's self-check |
| `make cases` | writes the bench vectors in `tests/cases/` |
| `make lint` | Verilator lint of the RTL |
| `make bench` | the bench through `signoff` |
| `make reset4` | four-state reset simulation in Icarus, from all-unknown and from a forced power-up state |
| `make synth`, `make floorplan`, `make place` | the flow, in `build/flow/` |
| `make cts`, `make route`, `make finish` | clock tree, routing (12 threads), fill, extraction and GDS |
| `make layout` | the finished layout: the flow to GDS, then a timing ECO in each mode (`flow/scripts/eco.tcl`) |
| `make signoff` | the full sign-off run on the finished layout, with `--record` |
| `make final-checks` | own checks on the finished layout: scan shift, four-state reset of the netlist, Vt share, floorplan and chains, clock table at SS and FF |
| `make bad-inputs` | each own check on its deliberate bad input, which must fail |
| `make bump-sources` | writes the IR feed points (`signoff/uaru_dbf.power.toml`, generated) |
| `make runs/route.png` | the layout picture |

Detailed routing takes about 40 minutes at twelve threads and 28 GB.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench and the SRAM simulation models |
| `model/` | reference model, halfband design, vector generator |
| `tests/` | vectors, reset simulation, scan shift simulation, bad inputs for the checks |
| `flow/` | ORFS configuration, constraints by mode and hook scripts |
| `checks/` | own checks for targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, the locked limits, the IR feed points, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, sign-off figures and the layout pictures |
