# ============================================================================
# flow.mk
# OpenROAD-flow-scripts targets for uaru_dbf
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES   ?= 8
# The route target and the timing ECO run on ROUTE_CORES; make layout runs
# every stage up to the finished base layout (ORFS's finish) on
# LAYOUT_CORES. Each count repeats exactly.
ROUTE_CORES  ?= 12
LAYOUT_CORES ?= 12
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/uaru_dbf/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/uaru_dbf/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# The stock metrics report is skipped from the tree on. After the tree the
# port delays name a reference register behind the test multiplexers, and
# its report_checks -from did not end in the first tree run.
ORFS_BUILT = $(ORFS) SKIP_REPORT_METRICS=1

.PHONY: cts route finish gds

cts:
	$(ORFS_BUILT) cts

route:
	$(ORFS_BUILT) NUM_CORES=$(ROUTE_CORES) route

finish:
	$(ORFS_BUILT) finish

gds:
	$(ORFS_BUILT) gds
