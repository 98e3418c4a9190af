# ----------------------------------------------------------------------------
# views.mk : hand-off views of the final layout and their check
# ----------------------------------------------------------------------------

.PHONY: views update-views check-views check-views-cases

# ============================================================================
# Inputs
# ============================================================================

VIEWS_DIR      := build/views
VIEW_CORNERS   := SS TT FF
VIEW_MODES     := func shift
VIEW_THREADS   := 1
VIEW_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_LEFS      := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
VIEW_COMMON    := flow/settings.tcl flow/common.tcl flow/views.tcl
VIEW_HOOK      := $(wildcard tools/view_hook.tcl)
VIEW_SDC_FILES := $(SDC_FILES) $(SIGNOFF_SDC_DIR)/sdc.tcl

VIEW_ENV = $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_DEF=$(FINAL_DEF) RCX_RULES=$(VIEW_RCX_RULES)

VIEW_LEF       := $(VIEWS_DIR)/pme.lef
VIEW_NETLIST   := $(VIEWS_DIR)/pme.v
VIEW_PHYSICAL  := $(VIEWS_DIR)/pme_phys.v
VIEW_GDS       := $(VIEWS_DIR)/pme.gds
VIEW_SPEFS     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pme_$(corner).spef)
VIEW_LIBS      := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pme_$(corner).lib)
VIEW_SDCS      := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pme_$(mode)_$(corner).sdc))

# $(call run_view,TOOL,NAME,STEP_ENV): one session of flow/views.tcl
define run_view
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); \
	$(VIEW_ENV) $(3) $(1) -threads $(VIEW_THREADS) -no_init -no_splash -exit flow/views.tcl \
	  > $(VIEWS_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(VIEWS_DIR)/logs/$(2).log >&2; exit 1; }; \
	echo "views: $(2) in $$(( $$(date +%s) - start )) s"
endef

# ============================================================================
# LEF abstract and netlists
# ============================================================================

$(eval $(call hash_rule,$(VIEWS_DIR)/abstract.sha256,$(FINAL_DEF) $(VIEW_LEFS) $(VIEW_COMMON),$$(PNR_ID)))
$(VIEWS_DIR)/abstract.sha256: | $(FINAL_DEF)

$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL) &: $(VIEWS_DIR)/abstract.sha256
	$(call run_view,$(PNR),abstract,VIEW_STEP=abstract)

# ============================================================================
# Parasitics, one session a corner
# ============================================================================

# Extraction runs as sign-off extracts, so the views are timed on the same
# parasitics
$(foreach corner,$(VIEW_CORNERS),$(eval $(call hash_rule,$(VIEWS_DIR)/extract_$(corner).sha256,\
  $(FINAL_DEF) $(VIEW_LEFS) $(LIBS_$(corner)) $(RC_TCL) $(VIEW_RCX_RULES) $(VIEW_COMMON),$$(OPENROAD_ID))))
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/extract_$(corner).sha256): | $(FINAL_DEF)

$(VIEWS_DIR)/pme_%.spef: $(VIEWS_DIR)/extract_%.sha256
	$(call run_view,$(OPENROAD),extract_$*,VIEW_STEP=extract VIEW_CORNER=$*)

# ============================================================================
# Stand-alone constraints, one session a mode and corner
# ============================================================================

# The reference registers of the port budgets are chosen by the same timer
# as at sign-off, so the delays written are those that were signed off
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call hash_rule,\
  $(VIEWS_DIR)/constraints_$(mode)_$(corner).sha256,$(VIEW_NETLIST) $(VIEWS_DIR)/pme_$(corner).spef \
  $(VIEW_LEFS) $(LIBS_$(corner)) $(VIEW_SDC_FILES) $(VIEW_COMMON),$$(OPENROAD_ID)))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(VIEWS_DIR)/constraints_$(mode)_$(corner).sha256: | $(VIEW_NETLIST) $(VIEWS_DIR)/pme_$(corner).spef)))

view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_DIR)/pme_%.sdc: $(VIEWS_DIR)/constraints_%.sha256
	$(call run_view,$(OPENROAD),constraints_$*,VIEW_STEP=constraints VIEW_MODE=$(call view_mode,$*) \
	  VIEW_CORNER=$(call view_corner,$*) VIEW_SDC=constraints/$(call view_mode,$*).sdc)

# ============================================================================
# Timing models, one session a corner
# ============================================================================

# Written from the stand-alone functional SDC, which has no input drivers,
# so the clock port's driver is not counted into every arc
$(foreach corner,$(VIEW_CORNERS),$(eval $(call hash_rule,$(VIEWS_DIR)/model_$(corner).sha256,\
  $(FINAL_DEF) $(VIEWS_DIR)/pme_$(corner).spef $(VIEWS_DIR)/pme_func_$(corner).sdc \
  $(VIEW_LEFS) $(LIBS_$(corner)) $(RC_TCL) $(VIEW_COMMON) $(VIEW_HOOK),$$(PNR_ID))))
$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(VIEWS_DIR)/model_$(corner).sha256: | $(VIEWS_DIR)/pme_$(corner).spef $(VIEWS_DIR)/pme_func_$(corner).sdc))

$(VIEWS_DIR)/pme_%.lib: $(VIEWS_DIR)/model_%.sha256
	$(call run_view,$(PNR),model_$*,VIEW_STEP=model VIEW_CORNER=$* VIEW_HOOK=$(VIEW_HOOK))

# ============================================================================
# GDS and the committed views
# ============================================================================

$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)
	@ls -l $^

# The LEF and Liberty files are committed, and sign-off compares them with
# the ones just built
COMMITTED_LEF  := views/pme.lef
COMMITTED_LIBS := $(foreach corner,$(VIEW_CORNERS),views/pme_$(corner).lib)

update-views: $(VIEW_LEF) $(VIEW_LIBS)
	@mkdir -p views
	cp $(VIEW_LEF) $(VIEW_LIBS) views/

# ============================================================================
# View check
# ============================================================================

CHECK_VIEWS       := scripts/check_views.py
CHECK_VIEWS_TCL   := scripts/check_views.tcl
VIEW_CHECK_DIR    := $(VIEWS_DIR)/check
VIEW_WRAPPER      := $(VIEW_CHECK_DIR)/pme_view.v
VIEW_LIMIT_PS     := 5
VIEW_CHECK_COMMON := flow/settings.tcl flow/common.tcl $(CHECK_VIEWS_TCL)

# $(call run_view_check,SIDE,CORNER,OUT,ENV): port slacks of one side
define run_view_check
	@mkdir -p $(VIEW_CHECK_DIR)
	@$(VIEW_ENV) CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_OUT=$(3).tmp CHECK_SDC=$(VIEWS_DIR)/pme_func_$(2).sdc $(4) \
	  $(OPENROAD) -threads $(VIEW_THREADS) -no_init -no_splash -exit $(CHECK_VIEWS_TCL) \
	  > $(3:.tsv=.log) 2>&1 || { tail -n 20 $(3:.tsv=.log) >&2; exit 1; }
	@mv $(3).tmp $(3)
endef

$(VIEW_WRAPPER): rtl/pme.sv $(CHECK_VIEWS)
	@mkdir -p $(@D)
	$(PYTHON) $(CHECK_VIEWS) wrapper --rtl rtl/pme.sv --out $@

$(VIEW_CHECK_DIR)/flat_%.tsv: $(VIEW_NETLIST) $(VIEWS_DIR)/pme_%.spef $(VIEWS_DIR)/pme_func_%.sdc $(VIEW_CHECK_COMMON)
	$(call run_view_check,flat,$*,$@,CHECK_NETLIST=$(VIEW_NETLIST) CHECK_SPEF=$(VIEWS_DIR)/pme_$*.spef)

$(VIEW_CHECK_DIR)/model_%.tsv: views/pme_%.lib $(COMMITTED_LEF) $(VIEW_WRAPPER) $(VIEWS_DIR)/pme_func_%.sdc \
    $(VIEW_CHECK_COMMON)
	$(call run_view_check,model,$*,$@,CHECK_NETLIST=$(VIEW_WRAPPER) CHECK_LEF=$(COMMITTED_LEF) CHECK_LIB=$<)

VIEW_TIMING = $(foreach corner,$(VIEW_CORNERS),\
  --timing $(corner) $(VIEW_CHECK_DIR)/flat_$(corner).tsv $(VIEW_CHECK_DIR)/model_$(corner).tsv)

check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/flat_$(corner).tsv $(VIEW_CHECK_DIR)/model_$(corner).tsv)
	@$(PYTHON) $(CHECK_VIEWS) check --rtl rtl/pme.sv --lef $(COMMITTED_LEF) --lib $(COMMITTED_LIBS) \
	  --sdc $(VIEW_SDCS) $(VIEW_TIMING) --limit $(VIEW_LIMIT_PS)

# ============================================================================
# Bad views
# ============================================================================

# Each case spoils a copy of a committed view, which the check must then
# refuse with the message that the case's header expects. The Liberty case
# is timed at SS alone.
VIEW_CASE_DIR := $(VIEW_CHECK_DIR)/cases

check-views-cases: $(VIEW_CHECK_DIR)/flat_SS.tsv $(VIEW_WRAPPER)
	@rm -rf $(VIEW_CASE_DIR) && mkdir -p $(VIEW_CASE_DIR)
	@$(PYTHON) tests/cases/views_shifted_arc.py views/pme_SS.lib $(VIEW_CASE_DIR)/pme_SS.lib
	$(call run_view_check,model,SS,$(VIEW_CASE_DIR)/model_SS.tsv,CHECK_NETLIST=$(VIEW_WRAPPER) \
	  CHECK_LEF=$(COMMITTED_LEF) CHECK_LIB=$(VIEW_CASE_DIR)/pme_SS.lib)
	@$(call refuse_view_case,tests/cases/views_shifted_arc.py,--lib $(VIEW_CASE_DIR)/pme_SS.lib \
	  --timing SS $(VIEW_CHECK_DIR)/flat_SS.tsv $(VIEW_CASE_DIR)/model_SS.tsv)
	@$(PYTHON) tests/cases/views_missing_pin.py $(COMMITTED_LEF) $(VIEW_CASE_DIR)/pme.lef
	@$(call refuse_view_case,tests/cases/views_missing_pin.py,--lef $(VIEW_CASE_DIR)/pme.lef)

# $(call refuse_view_case,CASE,ARGUMENTS): the check must fail as CASE expects
refuse_view_case = expect="$$(sed -n 's/^\# expect: //p' $(1))"; \
  output="$$($(PYTHON) $(CHECK_VIEWS) check --rtl rtl/pme.sv $(2) --limit $(VIEW_LIMIT_PS))" \
    && { echo "$$output"; echo "check-views-cases: FAIL $(1) was accepted"; exit 1; }; \
  grep -qE "$$expect" <<< "$$output" || { echo "$$output"; echo "check-views-cases: FAIL $(1) failed otherwise"; exit 1; }; \
  echo "check-views-cases: PASS $(1) refused: $$(grep -m 1 -E "$$expect" <<< "$$output")"
