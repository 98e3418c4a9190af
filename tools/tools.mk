# ----------------------------------------------------------------------------
# tools.mk : tool names and their synthesis and equivalence rules
# ----------------------------------------------------------------------------

# ============================================================================
# Tools
# ============================================================================

SYNTH    := gatesyn
PNR      := laypnr
SIM      := poppy
EQUIV    := eqcheck
OPENROAD := openroad

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -n 1)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  := high
SYNTH_TOOL_ID := $(SYNTH_VERSION) effort=$(SYNTH_EFFORT)

# Units whose cells are counted apart
KEEP_MODULES := net_rx pme_ctrl spline grid_array lane grid_bank kspace fft_link force_sum

$(eval $(call hash_rule,$(SYNTH_DIR)/inputs.sha256,$(SYNTH_INPUTS) $(SYNTH_CELL_LIBS) $(SYNTH_SCRIPT),\
  $(SYNTH_TOOL_ID) keep=$(KEEP_MODULES) threads=$(THREADS)))
$(SYNTH_DIR)/inputs.sha256: | $(LIB_DONE)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(SYNTH_VERSION)" || { echo "synth: $(SYNTH) not found" >&2; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_DIR=$(SYNTH_DIR) TOP=$(TOP) THREADS=$(THREADS) EFFORT=$(SYNTH_EFFORT) \
	CELL_LIBS="$(SYNTH_CELL_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" RTL_LIST=$(RTL_LIST) \
	SDC_FILE=$(FUNC_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) KEEP_MODULES="$(KEEP_MODULES)" \
	$(SYNTH) --run-record $(SYNTH_DIR)/run_record.txt $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log >&2; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	@test -s $@

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_RUN    := tools/equiv/run.py
EQUIV_JOB    := tools/equiv/job.yaml
EQUIV_WALL_S := 3600

# The reference must come from the RTL that synthesis read
same_rtl = tail -n +2 $(SYNTH_DIR)/inputs.sha256 | grep -F -f <(printf '%s\n' $(RTL_FILES)) \
  | sha256sum --quiet --check - || { echo "equiv: the RTL changed since synthesis ($(1) the proof)" >&2; exit 1; }

# $(call equiv_rule,NAME,CANDIDATE): proves CANDIDATE against the RTL in $(EQUIV_DIR)/NAME,
# a folder that each run empties.
# The stages of the synthesis run guide the proof and count among its inputs.
define equiv_rule
$(call hash_rule,$(EQUIV_DIR)/$(1).sha256,$(2) $(SYNTH_DIR)/stages/* $(RTL_LIST) $(RTL_FILES) \
  $(SYNTH_CELL_LIBS) $(MACRO_LIBS) $(EQUIV_RUN) $(EQUIV_JOB),$(SYNTH_VERSION) $(EQUIV_VERSION) wall=$(EQUIV_WALL_S))
$(EQUIV_DIR)/$(1).sha256: | $(LIB_DONE) $(2) $(SYNTH_NETLIST)

$(EQUIV_DIR)/$(1).passed: $(EQUIV_DIR)/$(1).sha256
	rm -f $$@
	@$$(call same_rtl,before)
	$(PYTHON) $(EQUIV_RUN) --work $(EQUIV_DIR)/$(1) --candidate $(2) --stages $(SYNTH_DIR)/stages \
	  --top $(TOP) --rtl-list $(RTL_LIST) --cell-libs "$(SYNTH_CELL_LIBS)" --macro-libs "$(MACRO_LIBS)" \
	  --job $(EQUIV_JOB) --threads $(THREADS) --wall $(EQUIV_WALL_S) \
	  --synth $(SYNTH) --equiv $(EQUIV)
	@$$(call same_rtl,after)
	touch $$@
endef

$(eval $(call equiv_rule,synth,$(SYNTH_NETLIST)))
$(eval $(call equiv_rule,placed,$(PLACED_NETLIST)))
$(eval $(call equiv_rule,routed,$(ROUTED_NETLIST)))

# ============================================================================
# Bench
# ============================================================================

BENCH_DIR    := build/bench_runs
BENCH_LANES  := 1 4
BENCH_DESIGN := design.json
BENCH_EXTRA  := signoff/pme.toml
BENCH_ARGS    = --design $(BENCH_DESIGN) $(if $(BENCH_EXTRA),--extra-runs $(BENCH_EXTRA))

.PHONY: bench bench-lanes

bench:
	$(PYTHON) tools/bench_runs.py --sim $(SIM) $(BENCH_ARGS) --out $(BENCH_DIR)

# The top elaborated at the other legal lane counts, each against cases the
# model writes at that count. Every count runs even when one fails.
bench-lanes:
	@status=0; \
	for lanes in $(BENCH_LANES); do \
	  echo "bench, lanes per grid $$lanes"; \
	  $(PYTHON) tools/bench_runs.py --sim $(SIM) $(BENCH_ARGS) --lanes $$lanes --out $(BENCH_DIR)/lanes$$lanes || status=1; \
	done; \
	exit $$status
