# ----------------------------------------------------------------------------
# eco.mk : ECO 1 on the routed database of release 1.3
# ----------------------------------------------------------------------------

# The released sources stay as they are. The patches apply to a copy in
# the build folder, which is synthesized only as the reference for
# equivalence, and the ECO script edits release 1.3's routed database.
# Stages of release 1.3 that the ECO reuses run in a second make with the
# ECO's folders, and with the ECO's database marked old (-o), so that it
# is never rebuilt by release 1.3's rules.

.PHONY: eco-sources eco-synth eco-equiv eco-layout eco-gds eco-views eco-check-views \
        eco-update-views eco-clock-report eco-checks eco-signoff eco-bench

# ============================================================================
# Patched sources
# ============================================================================

ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_DESIGN    := $(ECO_SRC)/design.json
ECO_RTL_LIST  := $(ECO_SRC)/rtl/pme.f
ECO_TB_FILES  := $(shell find tb -type f 2>/dev/null)

$(eval $(call hash_rule,$(ECO_DIR)/sources.sha256,$(ECO_PATCHES) eco/sources.py design.json \
  $(RTL_LIST) $(RTL_FILES) $(ECO_TB_FILES)))

$(ECO_DESIGN) $(ECO_RTL_LIST) &: $(ECO_DIR)/sources.sha256
	$(PYTHON) eco/sources.py --out $(ECO_SRC) $(ECO_PATCHES) > $(ECO_DIR)/sources.log
	@tail -n 4 $(ECO_DIR)/sources.log

eco-sources: $(ECO_DESIGN)

# ============================================================================
# Reference synthesis and equivalence
# ============================================================================

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH     := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_LAYOUT    := $(ECO_DIR)/layout
ECO_FINAL_DEF := $(ECO_LAYOUT)/pme_final.def
ECO_FINAL_V   := $(ECO_LAYOUT)/pme_final.v

# The second make sees the patched RTL in place of the released one. It
# would take the ECO's database for one to be rebuilt from that RTL, so
# the database is marked old there as well.
ECO_SOURCE_VARS := SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_LIST=$(ECO_RTL_LIST) -o $(ECO_FINAL_DEF) -o $(ECO_FINAL_V)

eco-synth: eco-sources
	$(MAKE) --no-print-directory $(ECO_SOURCE_VARS) synth

# The ECO's routed netlist against the patched RTL
ifeq ($(RTL_LIST),$(ECO_RTL_LIST))
$(eval $(call equiv_rule,eco,$(ECO_FINAL_V)))
endif

eco-equiv: eco-synth eco-layout
	$(MAKE) --no-print-directory $(ECO_SOURCE_VARS) EQUIV_DIR=$(ECO_EQUIV_DIR) $(ECO_EQUIV_DIR)/eco.passed

# ============================================================================
# ECO script on the routed database
# ============================================================================

ECO_CHAIN_LIST := $(ECO_LAYOUT)/pme_chains_cts.tsv

# Only the first make knows the start database
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))

$(eval $(call hash_rule,$(ECO_LAYOUT)/layout.sha256,$(LAYOUT_DIR)/views.sha256 $(FINAL_DEF) \
  $(CTS_CHAIN_LIST) $(LAYOUT_SDC) $(ROUTED_COMMON) flow/netlist.tcl eco/layout.tcl,\
  $$(PNR_ID) threads=$(LAYOUT_THREADS)))
$(ECO_LAYOUT)/layout.sha256: | $(FINAL_DEF) $(CTS_CHAIN_LIST)

$(ECO_FINAL_DEF) $(ECO_FINAL_V) $(ECO_CHAIN_LIST) &: $(ECO_LAYOUT)/layout.sha256
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	@echo "eco: layout (eco/layout.tcl on $(FINAL_DEF))"
	@$(LAYOUT_ENV) LAYOUT_DIR=$(ECO_LAYOUT) ECO_START_DEF=$(FINAL_DEF) ECO_START_CHAINS=$(CTS_CHAIN_LIST) \
	  PNR_HOOK=$(PNR_HOOK) ROUTE_HOOK=$(ROUTE_HOOK) \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit eco/layout.tcl \
	  > $(ECO_LAYOUT)/logs/eco1.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/logs/eco1.log >&2; exit 1; }
	@cat $(ECO_LAYOUT)/reports/final.route $(ECO_LAYOUT)/reports/final.slack
endif

# Release 1.3's GDS, picture, limit and clock report rules, on the ECO's
# folder
ECO_LAYOUT_VARS := LAYOUT_DIR=$(ECO_LAYOUT) -o $(ECO_FINAL_DEF) -o $(ECO_FINAL_V)

eco-layout: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_LAYOUT_VARS) gds final-picture
	$(PYTHON) $(CHECK_LIMITS) func=$(ECO_LAYOUT)/reports/final.drv.rpt \
	  shift=$(ECO_LAYOUT)/reports/final.drv_shift.rpt

eco-clock-report: eco-layout
	$(MAKE) --no-print-directory $(ECO_LAYOUT_VARS) clock-report

# ============================================================================
# Hand-off views
# ============================================================================

# The LEF must equal release 1.3's, and the Liberty views are the ECO's own
ECO_VIEWS_DIR      := $(ECO_DIR)/views
ECO_COMMITTED_LIBS := $(foreach corner,$(VIEW_CORNERS),views/eco1/pme_$(corner).lib)
ECO_VIEW_VARS      := $(ECO_LAYOUT_VARS) VIEWS_DIR=$(ECO_VIEWS_DIR)

eco-views: eco-layout
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) $(ECO_VIEW_VARS) views

eco-update-views: eco-views
	@mkdir -p views/eco1
	cp $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/pme_$(corner).lib) views/eco1/

ECO_VIEW_CHECK := $(ECO_VIEWS_DIR)/check

# $(call eco_view_check,CORNER): the ECO's committed Liberty and release
# 1.3's LEF, timed at their ports against the flat netlist
eco_view_check = $(VIEW_ENV) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_DEF=$(ECO_FINAL_DEF) CHECK_SIDE=model \
  CHECK_CORNER=$(1) CHECK_OUT=$(ECO_VIEW_CHECK)/model_$(1).tsv CHECK_SDC=$(ECO_VIEWS_DIR)/pme_func_$(1).sdc \
  CHECK_NETLIST=$(ECO_VIEW_CHECK)/pme_view.v CHECK_LEF=$(COMMITTED_LEF) CHECK_LIB=views/eco1/pme_$(1).lib \
  $(OPENROAD) -threads $(VIEW_THREADS) -no_init -no_splash -exit $(CHECK_VIEWS_TCL) \
  > $(ECO_VIEW_CHECK)/model_$(1).log 2>&1 || { tail -n 20 $(ECO_VIEW_CHECK)/model_$(1).log >&2; exit 1; }

eco-check-views: eco-views
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) \
	  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_CHECK)/flat_$(corner).tsv) $(ECO_VIEW_CHECK)/pme_view.v
	@$(foreach corner,$(VIEW_CORNERS),$(call eco_view_check,$(corner));)
	$(PYTHON) $(CHECK_VIEWS) check --rtl $(ECO_SRC)/rtl/pme.sv --lef $(COMMITTED_LEF) --lib $(ECO_COMMITTED_LIBS) \
	  --sdc $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/pme_$(mode)_$(corner).sdc)) \
	  $(foreach corner,$(VIEW_CORNERS),--timing $(corner) $(ECO_VIEW_CHECK)/flat_$(corner).tsv \
	    $(ECO_VIEW_CHECK)/model_$(corner).tsv) --limit $(VIEW_LIMIT_PS)
	@cmp views/pme.lef $(ECO_VIEWS_DIR)/pme.lef && echo "eco-check-views: the LEF equals release 1.3's"

# ============================================================================
# Own checks on the ECO
# ============================================================================

ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_BENCH_FILES = $$(cat $(ECO_SRC)/bench_files.txt)

# The power-up check from all-unknown registers runs at both ends of the
# clock ratio, with either reset asserted last
ECO_RESET_RUNS := $(sort $(wildcard eco/reset_runs/*.args))

ECO_CHECK_VARS = $(ECO_SOURCE_VARS) $(ECO_LAYOUT_VARS) CHECKS_DIR=$(ECO_CHECKS_DIR) \
  BENCH_DESIGN=$(ECO_DESIGN) BENCH_EXTRA=signoff/pme_eco1.toml BENCH_DIR=$(ECO_DIR)/bench_runs \
  BENCH_FILES="$(ECO_BENCH_FILES)" \
  SCAN_BENCH=$(ECO_SRC)/tb/checks/scan_shift_tb.sv RESET_BENCH=$(ECO_SRC)/tb/checks/reset_x_tb.sv \
  CELL_NETLISTS="$(ECO_SYNTH) $(ECO_FINAL_V)"

eco-bench: eco-sources
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) bench bench-lanes

eco-checks: eco-synth eco-layout
	@status=0; \
	for check in check-netlists check-scan check-scan-cases check-idle-power bench bench-lanes; do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$check || status=1; \
	done; \
	for run in $(ECO_RESET_RUNS); do \
	  echo "check-reset-x: $$run"; \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) CHECKS_DIR=$(ECO_CHECKS_DIR)/$$(basename $$run .args) \
	    RESET_PLUSARGS="$$(grep -v '^#' $$run | tr '\n' ' ')" check-reset-x || status=1; \
	done; \
	$(PYTHON) $(CHECK_SCRIPT) $(ECO_SYNTH) $(ECO_FINAL_V) || status=1; \
	exit $$status

# ============================================================================
# Sign-off of the ECO
# ============================================================================

# The sign-off command proves the routed netlist against the reference
# synthesis and the patched RTL, so the own proof, which takes longer on a
# routed netlist, is left to make eco-equiv
eco-signoff: eco-synth eco-views
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/pme_eco1.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/pme_eco1 \
	  > build/signoff/pme_eco1.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-check-views || status=1; \
	$(MAKE) --no-print-directory eco-clock-report || status=1; \
	wait $$signoff_pid || status=1; \
	cat build/signoff/pme_eco1.log; \
	exit $$status
