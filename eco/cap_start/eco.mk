# ============================================================================
# eco.mk
# Capture start ECO of release 1.1
# ============================================================================

# Included by the top Makefile after the release 1.0 layout targets

CAP_START      = eco/cap_start
CAP_START_WORK = build/eco_cap_start
CAP_START_SRC  = $(CAP_START_WORK)/src
CAP_START_CONFIG = signoff/uaru_dbf_cap_start.toml

.PHONY: cap-start cap-start-src cap-start-bench cap-start-synth cap-start-layout cap-start-views \
        cap-start-views-commit cap-start-frozen cap-start-frozen-commit cap-start-checks \
        cap-start-signoff

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The release 1.0 sources copied and patched, with a design description that
# names the copies
cap-start-src:
	rm -rf $(CAP_START_SRC)
	mkdir -p $(CAP_START_SRC)
	cp -r rtl tb design.json $(CAP_START_SRC)/
	patch -s -p1 -d $(CAP_START_SRC) < $(CAP_START)/rtl.patch
	patch -s -p1 -d $(CAP_START_SRC) < $(CAP_START)/tb.patch
	$(PYTHON) $(CAP_START)/design_paths.py $(CAP_START_SRC)/design.json $(CAP_START_SRC)

cap-start-bench: cap-start-src
	$(SIGNOFF) run $(CAP_START_CONFIG) --only lock,design,bench --out build/signoff/cap_start_bench

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

CAP_START_SYNTH_DIR = $(FLOW_WORK)/results/asap7/uaru_dbf/cap_start_synth
CAP_START_SYNTH     = $(CAP_START_SYNTH_DIR)/1_2_yosys.v
CAP_START_FILES     = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Synthesis runs again only when the patched sources or the flow settings
# change in content
cap-start-synth: cap-start-src
	hash=$$(cat $(addprefix $(CAP_START_SRC)/,$(CAP_START_FILES)) flow/config.mk | sha256sum | cut -c1-64); \
	if [ -f $(CAP_START_SYNTH) ] && [ "$$(cat $(CAP_START_SYNTH_DIR)/sources.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "cap-start-synth: sources unchanged, $(CAP_START_SYNTH) kept"; \
	else \
	  rm -rf $(CAP_START_SYNTH_DIR) $(FLOW_WORK)/logs/asap7/uaru_dbf/cap_start_synth; \
	  $(ORFS) FLOW_VARIANT=cap_start_synth \
	    VERILOG_FILES="$(addprefix $(CURDIR)/$(CAP_START_SRC)/,$(CAP_START_FILES))" synth \
	  && echo $$hash > $(CAP_START_SYNTH_DIR)/sources.sha256; \
	fi

# ----------------------------------------------------------------------------
# Logic, placement and routing ECO on the release 1.0 layout
# ----------------------------------------------------------------------------

CAP_START_RESULTS = $(FLOW_WORK)/results/asap7/uaru_dbf/cap_start
CAP_START_FILLER  = FILLERxp5_ASAP7_75t_L
CAP_START_LIBS    = $(call corner_libs,TT)

# Routing repeats exactly only at one thread count
CAP_START_CORES   = 8

cap-start-layout: layout cap-start-synth
	rm -rf $(CAP_START_RESULTS) $(FLOW_WORK)/logs/asap7/uaru_dbf/cap_start \
	  $(FLOW_WORK)/reports/asap7/uaru_dbf/cap_start
	mkdir -p $(CAP_START_RESULTS)
	cp $(FINAL).odb $(CAP_START_RESULTS)/6_eco_in.odb
	cp $(FINAL).sdc $(CAP_START_RESULTS)/6_eco_in.sdc
	cp $(FINAL).sdc $(CAP_START_RESULTS)/6_final.sdc
	cp $(LAYOUT_RESULTS)/scan_chains.txt $(CAP_START_RESULTS)/
	cp $(CAP_START_SYNTH) $(CAP_START_RESULTS)/1_2_yosys.v
	printf 'set ::clock_tree_built 1\nsource $(CURDIR)/flow/constraints/uaru_dbf_flow.sdc\n' \
	  > $(CAP_START_RESULTS)/6_eco_mode.sdc
	DUMP_DB=$(FINAL).odb DUMP_OUT=$(CAP_START_RESULTS)/start_dump.txt \
	  openroad -exit -no_init $(CAP_START)/dump_db.tcl
	$(PYTHON) $(CAP_START)/cone_diff.py $(FLOW_RESULTS)/1_2_yosys.v $(CAP_START_SYNTH) \
	  $(CAP_START_RESULTS)/start_dump.txt $(CAP_START_RESULTS) $(CAP_START_LIBS)
	$(ORFS_BUILT) FLOW_VARIANT=cap_start NUM_CORES=$(CAP_START_CORES) \
	  UARU_ECO_SPEF=$(FINAL).spef UARU_ECO_FILLER=$(CAP_START_FILLER) \
	  UARU_ECO_ACCESS_PINS=$(CURDIR)/$(CAP_START)/access_pins.txt \
	  UARU_ECO_SCAN_COMMON=$(CURDIR)/flow/scripts/scan_common.tcl \
	  RUN_SCRIPT=$(CURDIR)/$(CAP_START)/eco.tcl RUN_LOG_NAME_STEM=6_0_cap_start run
	$(ORFS_BUILT) FLOW_VARIANT=cap_start do-6_report do-gds

# ----------------------------------------------------------------------------
# Frozen cells of the sign-off configuration
# ----------------------------------------------------------------------------

# The ECO's added and removed cells, as the [frozen] table of its sign-off
# configuration lists them. The committed file must equal the one generated
# from this layout; cap-start-frozen-commit renews it.
CAP_START_FROZEN = signoff/uaru_dbf_cap_start.frozen.toml

cap-start-frozen:
	mkdir -p $(CAP_START_WORK)
	$(PYTHON) $(CAP_START)/frozen_table.py $(CAP_START_RESULTS) > $(CAP_START_WORK)/frozen.toml
	cmp $(CAP_START_WORK)/frozen.toml $(CAP_START_FROZEN) || \
	  { echo "cap-start-frozen: $(CAP_START_FROZEN) differs from this layout's, see make cap-start-frozen-commit"; exit 1; }

cap-start-frozen-commit:
	$(PYTHON) $(CAP_START)/frozen_table.py $(CAP_START_RESULTS) > $(CAP_START_FROZEN)

# ----------------------------------------------------------------------------
# Views, sign-off and own checks of release 1.1
# ----------------------------------------------------------------------------

CAP_START_VIEWS     = build/views_cap_start
CAP_START_COMMITTED = views/cap_start
CAP_START_VARS      = LAYOUT_VARIANT=cap_start VIEWS=$(CAP_START_VIEWS) \
                      SIGNOFF_OUT=build/signoff/uaru_dbf_cap_start

# Each view says that this target wrote it
cap-start-views:
	$(MAKE) views $(CAP_START_VARS)
	sed -i 's|Generated by make views (flow/views.mk)|Generated by make cap-start-views (eco/cap_start/eco.mk), release 1.1|' \
	  $(CAP_START_VIEWS)/uaru_dbf.lef $(CAP_START_VIEWS)/uaru_dbf_*.lib

cap-start-views-commit:
	mkdir -p $(CAP_START_COMMITTED)
	cp $(CAP_START_VIEWS)/uaru_dbf.lef $(CAP_START_VIEWS)/uaru_dbf_ss.lib \
	  $(CAP_START_VIEWS)/uaru_dbf_tt.lib $(CAP_START_VIEWS)/uaru_dbf_ff.lib $(CAP_START_COMMITTED)/

cap-start-signoff:
	$(SIGNOFF) run $(CAP_START_CONFIG)

cap-start-checks:
	$(MAKE) final-checks $(CAP_START_VARS) -o $(CAP_START_RESULTS)/6_final.odb

# Release 1.1 from a clean checkout: release 1.0's layout, the ECO, its
# views, sign-off and the own checks
cap-start: cap-start-layout
	$(MAKE) cap-start-frozen
	$(MAKE) cap-start-views
	$(MAKE) cap-start-signoff
	$(MAKE) cap-start-checks
