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

![Routed uaru_dbf, run C3](runs/route.png)

The picture shows the routed layout of run C3 (RTL commit d1562c0, flow
commit f97c4ce), supplies hidden: the four weight tables along the north
edge with their M6 read wires, the two capture buffers in the south, element
inputs on the west edge, beam outputs on the east edge, APB on the north.

## Status

The block is not signed off. The RTL is frozen (commit d1562c0, with one
change since, commit 7cd783f, for a failing test). Figures below name the
run and commit they come from; the full sign-off run was made on run C3.

Closed: the specification, interface and review documents; the bit-exact
reference model and bench vectors; the full-size RTL at N1 = 7; the
self-checking bench of eleven runs with coverage (99.3% of lines, 99.0% of
branches) and mutants; constraints for both modes; the flow from RTL to a
routed, streamed GDS with the project's own floorplan, pin, power-grid,
scan, clock-tree and ECO scripts; a full sign-off run in both modes at
every corner (run C3), in which 24 checks pass, among them gate simulation
of the routed netlist, equivalence, RTL match, crossings, routing, DRC and
LVS.

Open:

- Run C3's sign-off failed four checks (ir, slack, clocks, electrical),
  each recorded in `signoff/pending` and `runs/route.rst` with its cause.
  The IR figure passes with each bump taken as a 16 um pad; the scan enable
  tree, port buffers and the early-tap chain end are fixed in the flow
  after the clock tree, and shift-mode hold in the timing ECO. These fixes
  have not yet been through a sign-off run.
- Run C4 (RTL commit 7cd783f, with those fixes) was being routed when this
  README was written; see the status rows of `signoff/pending`.
- clk_bs insertion delay at SS is 403.8 ps against the cap of 350 ps (run
  C3); every other insertion and skew figure meets its cap at SS and FF.
  The specification's latency budget leaves no room for the spread of the
  clk_bs tree (specification, section 6.3).
- The four-state reset simulation of the routed netlist failed on C3 (RTL
  d1562c0): see Known weaknesses.
- The block's own IR share (1% from the M9 pins down, integration notes,
  section 5) has not been measured apart; sign-off measures the drop from
  the bumps (2.02% on VDD, 1.89% on VSS against 3%).
- Hand-off views (abstract, Liberty timing model with the exported clock's
  latency) are not written yet.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at least 1.0 I/Q pair per beam per clk_d4 cycle | 1.0 | `signoff` bench figure, run C3 |
| Beam-switch latency | at most 6 clk_bs cycles | 4 | `signoff` bench figure, run C3 |
| Bench, 11 runs; coverage; mutants | pass; 90% lines and branches | pass; 99.3% and 99.0%; 100% and 95% caught | `signoff`, run C3 (RTL d1562c0); also on RTL 7cd783f |
| Setup, func, SS / TT / FF | no negative slack | +16.7 / +115.3 / +144.8 ps | `signoff` slack, run C3 |
| Hold, func, SS / TT / FF | no negative slack | +18.9 / +4.3 / -3.7 ps (missed, 2 endpoints) | `signoff` slack, run C3 |
| Setup, shift, SS / TT / FF | no negative slack | +360.0 / +480.3 / +545.4 ps | `signoff` slack, run C3 |
| Hold, shift, SS / TT / FF | no negative slack | -35.3 / -40.1 / -46.3 ps (missed) | `signoff` slack, run C3 |
| Insertion delay, maximum, SS | 350 ps clk_bs, 420 ps divided | 403.8 (missed), 400.0, 388.4, clk_d4_out 318.0 ps | `make clock-table-ss`, run C3 |
| Insertion delay, maximum, FF | as above | 265.9, 249.5, 254.8, 203.4 ps | `make clock-table-ff`, run C3 |
| Skew within domains and at crossings | 80 ps | SS worst 75.7 ps (clk_bs/clk_d2); FF worst 47.7 ps | `make clock-table-ss/-ff`, run C3 |
| Outline | about 1.5:1 | die 254.016 x 170.640 um = 43,345 um2 (1.489:1) | runs P7 and C3 |
| Utilization at the start | 53% | 52.5% placed (P7); 53.7% routed (sign-off, C3) | `make check-floorplan`, `signoff` placement |
| SLVT share | at most 32% of instances | 10.21% of 65,565 | `make vt-share-final`, run C3 |
| Static IR drop, bump-fed | 3% per rail | 2.02% VDD, 1.89% VSS (16 um pads); 3.50% and 3.20% fed at one point a bump | `signoff --only power,ir`, run C3 |
| Power, workload, TT | (reported) | 55.0 mW, 30.3 mW of it the macros' stated power | `signoff` power, run C3 |
| Routing | no violations, signals on M2 to M7 | 0 router violations, 0 DRC | `signoff` routing and drc, run C3 |
| Halfband 1 stopband rejection | (N1 = 7 chosen for size) | 66.5 dB | `make model` |

## Known weaknesses

- Four-state reset of the routed netlist (run C3, RTL d1562c0):
  `make reset4-netlist` failed, with beam_valid, clk_d4_out and scan_out
  unknown throughout. The cause was real: the divider's clock gate opened
  for its clear only in a two-edge window of the reset-age register, which
  some power-up states skip, leaving the divider out of phase after reset
  (reproduced on the RTL by `tests/reset4/powerup_divider.v`). Commit
  7cd783f fixes it; the netlist run has not been repeated on a layout of
  that commit yet.
- One mutant survives (on RTL 7cd783f number 106, `rtl/dbf_captrig.sv`
  line 32). It changes the value that the capture-start timer cycles
  through while idle, which starts or restarts nothing, so no test at the
  ports can see it.
- `signoff`'s DRC ran the kit's deck on 94 of the die's 468 windows (its
  own sample), and the kit has no LVS deck: LVS traced metal and vias to
  the cells' pins. The fakeram macros have no layout and count by their
  LEF.
- Timing of paths through the SRAMs rests on their typical-only Liberty
  views and is an estimate, as `signoff` notes.
- The fast-corner hold that the flow repairs reads the divided clocks'
  latency with both corners loaded; the flow's report and the clock table
  differ there, and `signoff` (one corner a session) is the reference.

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
