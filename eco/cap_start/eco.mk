# ============================================================================
# eco.mk
# Capture start ECO of release 1.1
# ============================================================================

# Included by the top Makefile after the release 1.0 layout targets

CAP_START      = eco/cap_start
CAP_START_WORK = build/eco_cap_start
CAP_START_SRC  = $(CAP_START_WORK)/src
CAP_START_CONFIG = signoff/uaru_dbf_cap_start.toml

.PHONY: cap-start-src cap-start-bench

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
