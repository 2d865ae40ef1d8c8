# ============================================================================
# Makefile
# Model, simulation, flow and sign-off targets
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/uaru_dbf.toml

.PHONY: all model cases lint bench reset4 gating resets power-estimate power-breakdown early check-floorplan scan-shift vt-share ci signoff clean \
        layout eco rename-clashes signoff-record final-checks bad-inputs check-final reset4-netlist vt-share-final clock-table-ss clock-table-ff bump-sources mesh-sources ir-block grid-trial \
        latency-compare latency-compare-ss latency-compare-ff shift-pairs-ss shift-pairs-ff \
        hold-margin hold-margin-ss hold-margin-tt hold-margin-ff

all: place

# ----------------------------------------------------------------------------
# Reference model and bench vectors
# ----------------------------------------------------------------------------

model:
	$(PYTHON) model/halfband.py
	$(PYTHON) model/gen_cases.py --check-only

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# RTL checks and bench
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module uaru_dbf \
	  $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v tb/sram/*.sv

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Clock gate edge counts, which the bench cannot see
gating:
	$(PYTHON) tests/gating/run_gating.py --work build/gating

reset4:
	$(PYTHON) tests/reset4/run_reset4.py
	$(PYTHON) tests/reset4/run_reset4.py --state tests/reset4/powerup_divider.v \
	  --work build/reset4_powerup
	$(PYTHON) tests/reset4/run_reset4.py --state tests/reset4/powerup_valid.v \
	  --work build/reset4_valid

# Directed reset and crossing cases, and the TABLE_WRITE window under rst_n
resets:
	$(PYTHON) tests/resets/run_resets.py --jobs 4 --work build/resets

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

check-floorplan: place
	$(PYTHON) flow/check_floorplan.py $(FLOW_RESULTS)/3_place.odb flow/config.mk \
	  --stage place --chains $(FLOW_RESULTS)/scan_chains.txt
	! $(PYTHON) flow/check_floorplan.py tests/cases/floorplan_bad/floorplan_bad.def \
	  tests/cases/floorplan_bad/config.mk --stage place

# Layout picture for the README, reduced from the flow's own
runs/place.png: $(FLOW_REPORTS)/3_place.png
	convert $< -resize 700x -colors 32 $@

vt-share: place
	$(PYTHON) checks/vt_share.py $(FLOW_RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

.PHONY: ci-function ci-flow ci-grid ci-place ci-early ci-targets

# The function checks and the flow run side by side. Of the 15 cores, 4 go to the function checks, 8 to
# the flow and 3 to the grid and macro checks beside global placement.
CI_PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb

ci:
	.ci/side_by_side function '$(MAKE) ci-function' flow '$(MAKE) ci-flow'

# Bench, coverage and mutants
ci-function: model reset4 gating resets
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff/ci_function

ci-flow: floorplan
	.ci/side_by_side grid '$(MAKE) ci-grid' place '$(MAKE) ci-place'

# Macros and supplies on the floorplan, which global placement keeps. On the
# placed database these checks would fail, because cells are not on rows yet
# and the flow joins the supplies of added cells only after detailed placement.
ci-grid:
	$(SIGNOFF) run $(CONFIG) --only grid,macros -D variant=base -D stage=2_floorplan -j 3 \
	  --out build/signoff/ci_grid

# Global placement, which also stitches the scan chains
ci-place:
	$(ORFS) $(CI_PLACED)
	.ci/side_by_side early '$(MAKE) ci-early' targets '$(MAKE) ci-targets'

ci-early:
	$(SIGNOFF) run $(CONFIG) --early $(CI_PLACED) -j 4 --out build/signoff/ci_early

ci-targets:
	$(PYTHON) flow/check_floorplan.py $(CI_PLACED) flow/config.mk \
	  --stage place --chains $(FLOW_RESULTS)/scan_chains.txt
	! $(PYTHON) flow/check_floorplan.py tests/cases/floorplan_bad/floorplan_bad.def \
	  tests/cases/floorplan_bad/config.mk --stage place
	$(PYTHON) checks/vt_share.py $(CI_PLACED)

# The finished layout (defined before the rules that name it)
LAYOUT_VARIANT = eco
LAYOUT_RESULTS = $(FLOW_WORK)/results/asap7/uaru_dbf/$(LAYOUT_VARIANT)
FINAL = $(LAYOUT_RESULTS)/6_final

# The finished layout: the flow to GDS, then the timing ECO
# (flow/scripts/eco.tcl), two functional rounds and a shift round. The
# second functional round reads the first round's extracted wires: in run
# L8 the first round's routing put 10 ps on u_wt3's read tree at SS, and
# clk_bs came out 2.4 ps over its cap.
$(FLOW_RESULTS)/6_final.odb:
	$(MAKE) finish FLOW_CORES=$(LAYOUT_CORES)

$(FLOW_WORK)/results/asap7/uaru_dbf/eco_func/6_final.odb: $(FLOW_RESULTS)/6_final.odb
	$(MAKE) eco ECO_FROM=base ECO_VARIANT=eco_func ECO_MODE=func

$(FLOW_WORK)/results/asap7/uaru_dbf/eco_func2/6_final.odb: $(FLOW_WORK)/results/asap7/uaru_dbf/eco_func/6_final.odb
	$(MAKE) eco ECO_FROM=eco_func ECO_VARIANT=eco_func2 ECO_MODE=func ECO_APB_TARGET=0 ECO_APB_PAD=1

$(LAYOUT_RESULTS)/6_final.odb: $(FLOW_WORK)/results/asap7/uaru_dbf/eco_func2/6_final.odb
	$(MAKE) eco ECO_FROM=eco_func2 ECO_VARIANT=$(LAYOUT_VARIANT) ECO_MODE=shift

layout: $(LAYOUT_RESULTS)/6_final.odb

# Cells named like a net, renamed on a finished layout made before the clock
# scripts named their delay cells apart (run C5), then its final report and
# GDS again
rename-clashes:
	CLASH_DB=$(LAYOUT_RESULTS)/6_1_fill.odb openroad -exit -no_init flow/scripts/rename_clashes.tcl
	$(ORFS_BUILT) FLOW_VARIANT=$(LAYOUT_VARIANT) do-6_report do-gds

# Sign-off of the finished layout, checked against the recorded figures in
# runs/signoff.csv, then the own checks
signoff: layout
	$(MAKE) views
	$(SIGNOFF) run $(CONFIG)
	$(MAKE) final-checks

# The recorded figures, renewed after a change that moves them
signoff-record: layout
	$(MAKE) views
	$(SIGNOFF) run $(CONFIG) --record

# ----------------------------------------------------------------------------
# Own checks on the finished layout, for what sign-off does not measure
# ----------------------------------------------------------------------------

NLDM  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS = $(NLDM)/fakeram7_256x256.lib $(NLDM)/fakeram_256x64.lib
corner_libs = $(foreach vt,LVT RVT SLVT,$(sort $(filter-out %FAKE.lib %_250407.lib.gz,$(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))) $(MACRO_LIBS)

final-checks: resets scan-shift reset4-netlist vt-share-final clock-table-ss clock-table-ff check-final \
              abstract-check latency-compare shift-pairs-ss shift-pairs-ff hold-margin

scan-shift: layout
	$(PYTHON) tests/scan/scan_shift.py $(FINAL).v $(LAYOUT_RESULTS)/scan_chains.txt

# Judged from R+16: from the all-unknown start a gate-level simulation,
# which reads an unknown condition as unknown, clocks no known edge into the
# divider or the output register in reset, so clk_d4_out is unknown until
# R+2 and beam_valid at R+10. The RTL run (make reset4) judges from R.
reset4-netlist: layout
	$(PYTHON) tests/reset4/run_reset4.py --netlist $(FINAL).v --judge-from 16 \
	  --work build/reset4_netlist

vt-share-final: layout
	$(PYTHON) checks/vt_share.py $(FINAL).odb

check-final: layout
	$(PYTHON) flow/check_floorplan.py $(FINAL).odb flow/config.mk \
	  --stage final --chains $(LAYOUT_RESULTS)/scan_chains.txt

# Clock table at one corner on the extracted parasitics of the final layout.
# CLOCK_TABLE_MODE=flow reads the divided clocks as the flow defines them.
CLOCK_TABLE_MODE ?= func

clock-table-ss clock-table-ff: clock-table-%: layout
	mkdir -p build/clock_table
	UARU_FLOW=$(CURDIR)/flow CLOCK_TABLE_DB=$(FINAL).odb \
	CLOCK_TABLE_SDC=flow/constraints/uaru_dbf_$(CLOCK_TABLE_MODE).sdc \
	CLOCK_TABLE_CORNER=$(shell echo $* | tr a-z A-Z) CLOCK_TABLE_SPEF=$(FINAL).spef \
	CLOCK_TABLE_LIBS="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" \
	  openroad -exit -no_init -threads 2 checks/clock_table.tcl 2>&1 \
	  | tee build/clock_table/$*_$(CLOCK_TABLE_MODE).txt; \
	  exit $${PIPESTATUS[0]}

# Register pair skew in shift mode at one corner, on the extracted
# parasitics of the final layout (the clock table judges the functional mode)
shift-pairs-ss shift-pairs-ff: shift-pairs-%: layout
	mkdir -p build/clock_table
	SHIFT_PAIRS_DB=$(FINAL).odb SHIFT_PAIRS_SDC=flow/constraints/uaru_dbf_shift.sdc \
	SHIFT_PAIRS_PRE_SDC=flow/constraints/shift_gates.tcl \
	SHIFT_PAIRS_CORNER=$(shell echo $* | tr a-z A-Z) SHIFT_PAIRS_SPEF=$(FINAL).spef \
	SHIFT_PAIRS_LIBS="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" \
	  openroad -exit -no_init -threads 2 checks/shift_pairs.tcl 2>&1 \
	  | tee build/clock_table/$*_shift_pairs.txt; \
	  exit $${PIPESTATUS[0]}

# Chip-level hold of the views at one corner: the integration notes' margins
# against the early clock-to-output delays and the hold requirements of the
# final layout, on the parasitics that the views were written from
HOLD_MARGIN_VIEWS ?= $(VIEWS)
hold_margin_run = HOLD_MARGIN_DB=$(FINAL).odb HOLD_MARGIN_SPEF=$(VIEWS_SPEF_$(1)) \
                  HOLD_MARGIN_SDC=flow/constraints/uaru_dbf_func.sdc HOLD_MARGIN_CORNER=$(1) \
                  HOLD_MARGIN_LIBS="$(call corner_libs,$(1))" HOLD_MARGIN_NOTES=doc/integration.rst \
                  HOLD_MARGIN_LIB=$(HOLD_MARGIN_VIEWS)/uaru_dbf_$(shell echo $(1) | tr A-Z a-z).lib

hold-margin: hold-margin-ss hold-margin-tt hold-margin-ff

hold-margin-ss hold-margin-tt hold-margin-ff: hold-margin-%: layout
	mkdir -p build/hold_margin
	$(call hold_margin_run,$(shell echo $* | tr a-z A-Z)) \
	  openroad -exit -no_init -threads 2 checks/hold_margin.tcl 2>&1 \
	  | grep -v STA-1212 | tee build/hold_margin/$*.txt; \
	  exit $${PIPESTATUS[0]}

# The clock table's latencies against sign-off's, pin by pin, with the
# divided clocks defined at the divider registers (func) and at the
# multiplexers (flow), on the parasitics and timing facts of the last
# 'signoff run' at that corner
SIGNOFF_OUT = build/signoff/uaru_dbf

latency-compare: latency-compare-ss latency-compare-ff

latency-compare-ss latency-compare-ff: latency-compare-%: layout
	mkdir -p build/latency
	set -e; for mode in func flow; do \
	  UARU_FLOW=$(CURDIR)/flow CLOCK_TABLE_DB=$(FINAL).odb \
	  CLOCK_TABLE_SDC=flow/constraints/uaru_dbf_$$mode.sdc \
	  CLOCK_TABLE_CORNER=$(shell echo $* | tr a-z A-Z) \
	  CLOCK_TABLE_SPEF=$(SIGNOFF_OUT)/parasitics/$(shell echo $* | tr a-z A-Z).spef \
	  CLOCK_TABLE_DUMP=build/latency/$*_$$mode.tsv \
	  CLOCK_TABLE_LIBS="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" \
	    openroad -exit -no_init -threads 2 checks/clock_table.tcl > build/latency/$*_$$mode.log 2>&1; \
	  $(PYTHON) checks/latency_compare.py build/latency/$*_$$mode.tsv \
	    $(SIGNOFF_OUT)/timing/func/$(shell echo $* | tr a-z A-Z)/sta.tsv \
	    | tee build/latency/$*_$${mode}_compare.txt; \
	  test $${PIPESTATUS[0]} -eq 0; \
	done

# Workload power before routing, on placement parasitics. Sign-off's power
# check simulates the stage's netlist for its activity and then stops at
# extraction, since nothing is routed, so its verdict is not read; the
# estimate fails without the activity it writes.
POWER_STAGE ?= 4_cts
POWER_OUT    = build/signoff/power_$(POWER_STAGE)

power-estimate:
	-$(SIGNOFF) run $(CONFIG) --only power -D variant=$(FLOW_VARIANT) -D stage=$(POWER_STAGE) \
	  -j 4 --out $(POWER_OUT) > build/power_$(POWER_STAGE)_signoff.log 2>&1
	POWER_DB=$(FLOW_RESULTS)/$(POWER_STAGE).odb POWER_ACTIVITY=$(POWER_OUT)/activity/activity.tcl \
	POWER_LIBS="$(call corner_libs,TT)" POWER_MACRO_MW=15.0 FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads 2 checks/power_estimate.tcl 2>&1 \
	  | tee build/power_$(POWER_STAGE)_estimate.txt; \
	  exit $${PIPESTATUS[0]}

# Power by clock, unit and Vt from the last sign-off run's power report
power-breakdown: layout
	mkdir -p build/power
	$(PYTHON) checks/power_breakdown.py $(SIGNOFF_OUT) $(FINAL).v | tee build/power/breakdown.txt; \
	  exit $${PIPESTATUS[0]}

# Each own check fails on its deliberate bad input
bad-inputs: layout latency-compare-ss
	mkdir -p build/bad
	! $(PYTHON) checks/vt_share.py tests/cases/bad_vt_share/netlist.v
	$(PYTHON) tests/reset4/run_reset4.py --patch tests/cases/bad_reset4/divider_no_clear.patch \
	  --work build/bad/reset4 > build/bad/reset4.txt; \
	  status=$$?; tail -n 1 build/bad/reset4.txt; \
	  test $$status -eq 1 && grep -q '^FAIL: .*clk_d4_out unknown' build/bad/reset4.txt
	$(PYTHON) tests/reset4/run_reset4.py --state tests/reset4/powerup_valid.v \
	  --patch tests/cases/bad_reset4/valid_no_restart.patch \
	  --work build/bad/reset4_valid > build/bad/reset4_valid.txt; \
	  status=$$?; tail -n 1 build/bad/reset4_valid.txt; \
	  test $$status -eq 1 && grep -q '^FAIL: .*beam_valid 1 at' build/bad/reset4_valid.txt
	$(PYTHON) tests/resets/run_resets.py --patch tests/cases/bad_resets/crossing_reply.patch \
	  --case crossing_reset --work build/bad/resets_crossing > build/bad/resets_crossing.txt; \
	  status=$$?; tail -n 1 build/bad/resets_crossing.txt; \
	  test $$status -eq 1 && grep -q '^FAIL crossing_reset: .*pslverr 0' build/bad/resets_crossing.txt
	$(PYTHON) tests/resets/run_resets.py --patch tests/cases/bad_resets/valid_all_edges.patch \
	  --case valid_hold --work build/bad/resets_valid > build/bad/resets_valid.txt; \
	  status=$$?; tail -n 1 build/bad/resets_valid.txt; \
	  test $$status -eq 1 && grep -q '^FAIL valid_hold: N1 = 7, 3 strobes: first 1 on clk_d4 edge 16 ' \
	    build/bad/resets_valid.txt
	$(PYTHON) tests/resets/run_resets.py --patch tests/cases/bad_resets/preset_toggles.patch \
	  --case preset_hold --work build/bad/resets_preset > build/bad/resets_preset.txt; \
	  status=$$?; tail -n 1 build/bad/resets_preset.txt; \
	  test $$status -eq 1 && grep -q '^FAIL preset_hold: read: completed while clk_d4 was held' \
	    build/bad/resets_preset.txt
	$(PYTHON) tests/resets/run_resets.py --patch tests/cases/bad_resets/run_no_restart.patch \
	  --case powerup_valid --work build/bad/resets_powerup > build/bad/resets_powerup.txt; \
	  status=$$?; tail -n 1 build/bad/resets_powerup.txt; \
	  test $$status -eq 1 && grep -q '^FAIL powerup_valid: state 0: .*beam_valid not 0 at R+10' \
	    build/bad/resets_powerup.txt
	$(PYTHON) tests/scan/break_chain.py $(FINAL).v build/bad/broken_chain.v \
	  --chains $(LAYOUT_RESULTS)/scan_chains.txt
	! $(PYTHON) tests/scan/scan_shift.py build/bad/broken_chain.v $(LAYOUT_RESULTS)/scan_chains.txt \
	  --work build/bad/scan
	$(PYTHON) tests/scan/break_chain.py $(FINAL).v build/bad/ungated.v --gate
	! $(PYTHON) tests/scan/scan_shift.py build/bad/ungated.v $(LAYOUT_RESULTS)/scan_chains.txt \
	  --work build/bad/scan_ungated
	BRANCH_DB=$(FINAL).odb BRANCH_OUT=build/bad/long_branch.odb BRANCH_NET=clk_d4_tree \
	BRANCH_STAGES=12 openroad -exit -no_init tests/cases/bad_clock_table/long_branch.tcl
	! env CLOCK_TABLE_DB=build/bad/long_branch.odb CLOCK_TABLE_SDC=flow/constraints/uaru_dbf_func.sdc \
	  CLOCK_TABLE_CORNER=FF CLOCK_TABLE_RC=tests/cases/bad_clock_table/clock_rc.tcl \
	  CLOCK_TABLE_LIBS="$(call corner_libs,FF)" \
	  openroad -exit -no_init -threads 2 checks/clock_table.tcl
	! env SHIFT_PAIRS_DB=build/bad/long_branch.odb SHIFT_PAIRS_SDC=flow/constraints/uaru_dbf_shift.sdc \
	  SHIFT_PAIRS_PRE_SDC=flow/constraints/shift_gates.tcl \
	  SHIFT_PAIRS_CORNER=FF SHIFT_PAIRS_RC=tests/cases/bad_clock_table/clock_rc.tcl \
	  SHIFT_PAIRS_LIBS="$(call corner_libs,FF)" \
	  openroad -exit -no_init -threads 2 checks/shift_pairs.tcl
	$(PYTHON) tests/cases/bad_latency/shift_one.py build/latency/ss_func.tsv build/bad/latency_shifted.tsv
	! $(PYTHON) checks/latency_compare.py build/bad/latency_shifted.tsv $(SIGNOFF_OUT)/timing/func/SS/sta.tsv
	! $(PYTHON) tests/gating/run_gating.py --patch tests/cases/bad_gating/gate_open.patch \
	  --work build/bad/gating
	! $(PYTHON) checks/power_breakdown.py tests/cases/bad_power $(FINAL).v
	$(call hold_margin_run,SS) HOLD_MARGIN_BEAM=10 \
	  openroad -exit -no_init -threads 2 checks/hold_margin.tcl > build/bad/hold_margin.txt 2>&1; \
	  status=$$?; grep '^FAIL' build/bad/hold_margin.txt; \
	  test $$status -eq 1 && grep -q '^SHORT: east outputs' build/bad/hold_margin.txt
	$(MAKE) abstract-bad views-sdc-bad

# Hand-off views and the check of their abstract
include flow/views.mk

# Timing ECO on a routed layout variant (ECO_FROM) in one mode (ECO_MODE),
# written as a layout variant of its own (ECO_VARIANT), then the stock final
# report and GDS on it
ECO_FROM    ?= base
ECO_VARIANT ?= eco
ECO_MODE    ?= func
# Latest clk_bs sink (ps at SS) that the functional round allows before it
# takes delay cells off a leaf: the specification's cap of 350 ps less 9 ps
ECO_BS_TARGET ?= 341
# 1 where the functional round sets the APB outputs' setup target, and
# where it delays their shortest paths
ECO_APB_TARGET ?= 1
ECO_APB_PAD    ?= 0
ECO_SCRIPT  ?= $(CURDIR)/flow/scripts/eco.tcl
ECO_SDC      = $(if $(filter func,$(ECO_MODE)),flow,$(ECO_MODE))
ECO_SOURCE   = $(FLOW_WORK)/results/asap7/uaru_dbf/$(ECO_FROM)
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/uaru_dbf/$(ECO_VARIANT)

eco:
	test -f $(ECO_SOURCE)/6_final.odb -a -f $(ECO_SOURCE)/6_final.spef
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_SOURCE)/6_final.odb $(ECO_RESULTS)/6_eco_in.odb
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_eco_in.sdc
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_SOURCE)/scan_chains.txt $(ECO_SOURCE)/1_2_yosys.v $(ECO_RESULTS)/
	printf 'set ::clock_tree_built 1\n$(if $(filter shift,$(ECO_MODE)),source $(CURDIR)/flow/constraints/shift_gates.tcl\n)source $(CURDIR)/flow/constraints/uaru_dbf_$(ECO_SDC).sdc\n' \
	  > $(ECO_RESULTS)/6_eco_mode.sdc
	$(ORFS_BUILT) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) \
	  UARU_ECO_SPEF=$(ECO_SOURCE)/6_final.spef UARU_ECO_MODE_SDC=$(CURDIR)/flow/constraints/uaru_dbf_$(ECO_MODE).sdc \
	  UARU_ECO_ACCESS_PINS=$(CURDIR)/flow/eco_access_pins.txt UARU_ECO_BS_TARGET=$(ECO_BS_TARGET) \
	  UARU_ECO_APB_TARGET=$(ECO_APB_TARGET) UARU_ECO_APB_PAD=$(ECO_APB_PAD) \
	  RUN_SCRIPT=$(ECO_SCRIPT) \
	  RUN_LOG_NAME_STEM=6_0_eco run
	$(ORFS_BUILT) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Picture of the finished layout for the README, supplies hidden
runs/route.png: $(FINAL).odb
	mkdir -p build/image
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FINAL).odb IMAGE_OUT=$(CURDIR)/build/image/route.png \
	  openroad -no_init -exit flow/scripts/route_image.tcl
	convert build/image/route.png -resize 700x -colors 32 $@

# Feed points of the IR check under the bump array (generated, committed)
bump-sources:
	BUMP_DB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_OUT=signoff/uaru_dbf.power.toml \
	  openroad -exit -no_init flow/scripts/bump_sources.tcl

# Feed points of the block-only IR run along every M9 strap (generated,
# committed), and that run on the finished layout
mesh-sources:
	BUMP_MODE=mesh BUMP_DB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_OUT=signoff/uaru_dbf.power_mesh.toml \
	  openroad -exit -no_init flow/scripts/bump_sources.tcl

ir-block: layout
	$(SIGNOFF) run signoff/uaru_dbf_mesh.toml --only power,ir --out build/signoff/ir_mesh

# Grid trial: the finished layout with its grid built again from GRID_PDN,
# as layout variant GRID_VARIANT, and the block-only IR run on it
# (runs/ir_share.rst). Example: make grid-trial GRID_PDN=flow/scripts/pdn.tcl GRID_VARIANT=g0
GRID_PDN     ?= flow/scripts/pdn.tcl
GRID_VARIANT ?= grid_trial
grid-trial: layout
	mkdir -p $(FLOW_WORK)/results/asap7/uaru_dbf/$(GRID_VARIANT)
	GRID_DB=$(FINAL).odb GRID_PDN=$(GRID_PDN) \
	GRID_OUT=$(FLOW_WORK)/results/asap7/uaru_dbf/$(GRID_VARIANT)/6_final.odb \
	  openroad -exit -no_init flow/scripts/grid_trial.tcl
	ln -sf $(FINAL).gds $(FLOW_WORK)/results/asap7/uaru_dbf/$(GRID_VARIANT)/6_final.gds
	$(SIGNOFF) run signoff/uaru_dbf_mesh.toml --only power,ir -D variant=$(GRID_VARIANT) \
	  --out build/signoff/ir_$(GRID_VARIANT)

clean:
	rm -rf build/flow build/signoff
