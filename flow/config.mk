# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings for uaru_dbf
# ============================================================================

export UARU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export UARU_FLOW := $(UARU_ROOT)/flow

# ============================================================================
# Design and kit
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = uaru_dbf
export DESIGN_NICKNAME = uaru_dbf

export VERILOG_FILES  := $(addprefix $(UARU_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(UARU_ROOT)/design.json))
ifeq ($(strip $(VERILOG_FILES)),)
$(error config.mk: no RTL files from $(UARU_ROOT)/design.json)
endif

export SDC_FILE        = $(UARU_FLOW)/constraints/uaru_dbf_flow.sdc

# The first flavour gives the flops and clock buffers
export ASAP7_USE_VT    = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# The SRAMs have a typical view only, so it stands in both corner lists.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# assigns DONT_USE_CELLS after this file is read, so the list is an override.
# The fractional-drive cells stay out, except the hold buffers HB1xp67 to
# HB4xp67, which give hold repair up to 2.7 times a BUFx2's delay.
ASAP7_XP_CELLS = $(filter-out HB%,$(shell sed -n 's/^MACRO \(.*xp.*\)_ASAP7_75t_R *$$/\1/p' \
                   $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef))
override export DONT_USE_CELLS = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(ASAP7_XP_CELLS)) SDF* ICG* \
                                 DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 833

# The stock adder map (FAx1, HAxp5) and Yosys's own early ABC pass leave the
# adder trees and halfbands far too slow at 1.2 GHz.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Halfband 1 tap count for sizing trials (7, 11 or 15)
ifneq ($(UARU_N1),)
export VERILOG_TOP_PARAMS     = N1 $(UARU_N1)
endif

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the synthesized area, see floorplan.tcl
export PRE_FLOORPLAN_TCL    = $(UARU_FLOW)/scripts/floorplan.tcl
export UARU_CORE_UTIL      ?= 0.53
export UARU_ASPECT         ?= 1.5
export UARU_CORE_MARGIN    ?= 2.16

# Outline fixed at RTL freeze (die, um)
export UARU_OUTLINE        ?= 254.016 170.640

export FOOTPRINT_TCL        = $(UARU_FLOW)/scripts/io_place.tcl
export POST_FLOORPLAN_TCL   = $(UARU_FLOW)/scripts/scan_swap.tcl

# West column for the input logic, then a 12 um pin channel west of each
# weight table
export MACRO_PLACEMENT_TCL  = $(UARU_FLOW)/scripts/macro_place.tcl
export UARU_WEST_COLUMN     = 20.0
export UARU_CHANNEL         = 12.0
export POST_MACRO_PLACE_TCL = $(UARU_FLOW)/scripts/place_blockages.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

export PDN_TCL              = $(UARU_FLOW)/scripts/pdn.tcl

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(UARU_FLOW)/scripts/scan_stitch.tcl

# Spare groups of eight cells and a tie cell on a 12 x 8 grid, those on
# the macros left out: about 1% of the finished layout's cells
export UARU_SPARE_COLUMNS     = 12
export UARU_SPARE_ROWS        = 8
export POST_DETAIL_PLACE_TCL  = $(UARU_FLOW)/scripts/place_report.tcl

# ============================================================================
# Timing repair
# ============================================================================

# Repair aims past zero, because the flow's estimated parasitics and its
# two corners read together are a little kinder than sign-off's timing.
# The hold margin is small: the SDC already holds 10 ps of hold
# uncertainty, and with 20 ps on top run C1 padded 8,554 scan inputs
# (14,872 hold buffers) that had 0 to 20 ps of slack.
export TNS_END_PERCENT    = 100
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 5

# ============================================================================
# Final report
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(UARU_FLOW)/scripts/upper_layer_rc.tcl

# ============================================================================
# Clock tree
# ============================================================================

# Own trunk and early divider tap, then the tree builder on the tree nets
export PRE_CTS_TCL            = $(UARU_FLOW)/scripts/cts_trunk.tcl
export UARU_TRUNK_STEP        = 150
export UARU_TRUNK_CELL        = BUFx16f_ASAP7_75t_SL
export UARU_MUX_CELL          = AO22x2_ASAP7_75t_SL
export UARU_GATE_CELL         = ICGx4_ASAP7_75t_SL
export UARU_SRAM_GATE_CELL    = ICGx4_ASAP7_75t_SL
export UARU_GATE_FEED_CELL    = BUFx12f_ASAP7_75t_SL
export UARU_DIVIDED_ROOT      = BUFx16f_ASAP7_75t_SL
# Clock buffers are SLVT. With LVT the clk_bs tree alone took 230 ps at SS,
# which left no room for the trunk under the 350 ps cap.
export UARU_CTS_BUFFERS       = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export UARU_CTS_CLUSTER_SIZE  = 30
# With the gated banks on trees of their own, 60 um clusters left one
# branch over the north-west corner 80 ps later than the rest (trial T10)
export UARU_CTS_CLUSTER_DIAM  = 40
export MIN_CLK_ROUTING_LAYER  = M5

# Tree balance, see the specification's latency budget: clk_bs trails the
# latest divided tree by at most the lead, and the divided trees stay within
# the window of each other. Delay cells are BUFx2, RVT for the bulk and
# SLVT for the rest.
export UARU_BS_LEAD             = 75
export UARU_DIVIDED_WINDOW      = 20
export UARU_CTS_DELAY_CELL      = BUFx2_ASAP7_75t_R
export UARU_CTS_FINE_DELAY_CELL = BUFx2_ASAP7_75t_SL

# Timing is repaired in post_cts.tcl, once the SDC has been read against
# the built tree. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(UARU_FLOW)/scripts/post_cts.tcl
export UARU_SDC_FILE          = $(UARU_FLOW)/constraints/uaru_dbf_flow.sdc

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(UARU_FLOW)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(UARU_FLOW)/scripts/post_global_route.tcl

# The ASAP7 technology LEF has no antenna rules (no ANTENNA statement) and
# the kit no diode cell. Run C1's antenna repair and check found nothing
# and took 25 minutes on one thread, so both are skipped; the check after
# detailed routing is replaced in post_detail_route.tcl.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(UARU_FLOW)/scripts/post_detail_route.tcl

# ============================================================================
# Finish
# ============================================================================

# Per-corner SPEF and the slack table by clock after the stock report
export POST_FINAL_REPORT_TCL  = $(UARU_FLOW)/scripts/post_route_report.tcl

# The kit's fakerams have a LEF and a Liberty view but no layout, so the
# GDS keeps them as empty cells of their outline's name.
export GDS_ALLOW_EMPTY = fakeram.*
