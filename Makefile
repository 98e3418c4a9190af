# ----------------------------------------------------------------------------
# Makefile : build and check flow of the pme block
# ----------------------------------------------------------------------------

# Stages are redone when the content of their inputs changes, not their dates.
# Each stage depends on a file of input hashes that is rewritten only when a
# hash differs, and on nothing else but order.

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS := 4
TOP     := pme

.DELETE_ON_ERROR:
.PHONY: all lib synth equiv equiv-placed equiv-routed counts check-cells check-cells-cases \
        bench trial ci-flow ci signoff signoff-record clean FORCE

all: synth

# $(call hash_rule,STAMP,FILES,WORDS): STAMP holds WORDS and the hashes of FILES
define hash_rule
$(1): FORCE
	@mkdir -p $$(@D)
	@{ echo "$(3)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ============================================================================
# Sources and folders
# ============================================================================

RTL_LIST  := rtl/pme.f
RTL_FILES := $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(RTL_LIST) 2>/dev/null)
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/common.sdc
SIGNOFF_SDC_DIR := /opt/signoff

LIB_DIR    := build/lib
SYNTH_DIR  := build/synth
EQUIV_DIR  := build/equiv
LAYOUT_DIR := build/layout
CLEAN_DIRS := $(LIB_DIR) $(SYNTH_DIR) $(EQUIV_DIR)

SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST := $(LAYOUT_DIR)/$(TOP)_placed.v
ROUTED_NETLIST := $(LAYOUT_DIR)/$(TOP)_final.v

# ============================================================================
# Approved cell list
# ============================================================================

PLATFORM_LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
LIB_SCRIPT       := scripts/approved_cells.py
LIB_DONE         := $(LIB_DIR)/approved.done

# Derived files by family and release, in the order synthesis reads them. SLVT
# keeps no sequential cell, so it has no SEQ file.
VT_ORDER    := LVT RVT SLVT
LIB_TAGS    := SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120
lib_files    = $(filter-out %_SEQ_SLVT_$(1)_nldm_220123.lib,$(foreach vt,$(VT_ORDER),$(foreach tag,$(LIB_TAGS),\
                 $(LIB_DIR)/asap7sc7p5t_$(word 1,$(subst :, ,$(tag)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(tag))).lib)))
SYNTH_CELL_LIBS := $(call lib_files,SS)
TT_CELL_LIBS    := $(call lib_files,TT)
FF_CELL_LIBS    := $(call lib_files,FF)
LIB_SOURCES     := $(wildcard $(foreach vt,$(VT_ORDER),$(foreach corner,SS TT FF,$(foreach tag,$(LIB_TAGS),\
                     $(PLATFORM_LIB_DIR)/asap7sc7p5t_$(word 1,$(subst :, ,$(tag)))_$(vt)_$(corner)_nldm_$(word 2,$(subst :, ,$(tag))).lib*))))
MACRO_LIBS      := $(PLATFORM_LIB_DIR)/fakeram_256x64.lib $(PLATFORM_LIB_DIR)/fakeram_256x128.lib

$(eval $(call hash_rule,$(LIB_DIR)/inputs.sha256,$(LIB_SCRIPT) $(LIB_SOURCES)))

$(LIB_DONE): $(LIB_DIR)/inputs.sha256
	rm -f $@
	$(PYTHON) $(LIB_SCRIPT) --out $(LIB_DIR) > $(LIB_DIR)/approved_cells.log
	@tail -n 1 $(LIB_DIR)/approved_cells.log
	touch $@

lib: $(LIB_DONE)

# ============================================================================
# Synthesis and equivalence
# ============================================================================

# The rules that run the tools are in tools/tools.mk
SYNTH_INPUTS := $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SIGNOFF_SDC_DIR)/sdc.tcl $(MACRO_LIBS)

include tools/tools.mk

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/synth.passed

equiv-placed: $(EQUIV_DIR)/placed.passed

equiv-routed: $(EQUIV_DIR)/routed.passed

# ============================================================================
# Cell checks
# ============================================================================

CHECK_SCRIPT := scripts/check_cells.py
BAD_CELL_CASES := tests/cases/withdrawn_full_adder.v tests/cases/slvt_clock_gate.v \
                  tests/cases/slvt_share.v tests/cases/unparsed.v

$(eval $(call hash_rule,$(SYNTH_DIR)/counts.sha256,$(SYNTH_NETLIST) $(CHECK_SCRIPT) $(LIB_SCRIPT)))
$(SYNTH_DIR)/counts.sha256: | $(SYNTH_NETLIST)

$(SYNTH_DIR)/counts.rpt: $(SYNTH_DIR)/counts.sha256
	$(PYTHON) $(CHECK_SCRIPT) --units --libs $(SYNTH_CELL_LIBS) $(MACRO_LIBS) -- $(SYNTH_NETLIST) > $@.tmp
	mv $@.tmp $@
	@cat $@

counts: $(SYNTH_DIR)/counts.rpt

check-cells: $(SYNTH_NETLIST)
	$(PYTHON) $(CHECK_SCRIPT) $(SYNTH_NETLIST) $(wildcard $(PLACED_NETLIST))

# Every bad case must be refused, for the reason its header states
check-cells-cases:
	@for netlist in $(BAD_CELL_CASES); do \
	  reason=$$(sed -n 's:^// check_cells.py must refuse this file with\: ::p' $$netlist); \
	  output=$$($(PYTHON) $(CHECK_SCRIPT) $$netlist); status=$$?; \
	  if [ $$status -ne 1 ] || [ -z "$$reason" ] || ! grep -qF "FAIL $$netlist: $$reason" <<< "$$output"; then \
	    echo "$$output"; echo "check-cells-cases: $$netlist not refused for '$$reason'" >&2; exit 1; \
	  fi; \
	  echo "refused as expected: $$netlist ($$reason)"; \
	done

# ============================================================================
# Bench
# ============================================================================

# The bench rules are in tools/tools.mk

# ============================================================================
# Product trial
# ============================================================================

# Release 1.3's product forms and those of rtl, synthesized side by side
include tools/trial.mk

trial: $(TRIAL_TABLES)

# ============================================================================
# Product comparison
# ============================================================================

# Every parameter set of the products against a plain product, by proof and
# by random and corner operands, and a product with one wrong bit that must
# fail both
include tools/products.mk

# ============================================================================
# Directed bench of review finding E6
# ============================================================================

# The network reset handshake of net_rx under the finding's sequence at N/T
# of 1/8, 1 and 8, and broken copies of net_rx that the bench must fail
include tools/e6.mk

# ============================================================================
# Layout
# ============================================================================

CI_FLOW_TARGETS := lib synth equiv counts check-cells check-cells-cases

-include flow/layout.mk
include flow/views.mk

# Own checks of netlists; they use the layout's variables
include checks.mk
include tools/checks.mk

# ============================================================================
# CI and cleaning
# ============================================================================

ci-flow: $(CI_FLOW_TARGETS)

# Every check of a landing; the README gives this as the test command
ci:
	scripts/ci.sh

# Rebuild the design to GDS and the views, run the own checks, the view
# check and the clock report, then the whole sign-off, whose figures are
# recorded in runs/signoff.csv, and then the release bars.
SIGNOFF_JOBS := 4

# The views' sessions are single-threaded, so four run side by side. The
# sign-off command runs beside the own checks, and its log is printed when
# both have ended.
VIEW_JOBS := 4

signoff: signoff-record
	signoff run signoff/pme.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release \
	  > build/signoff/release.log 2>&1 || { cat build/signoff/release.log; exit 1; }
	cat build/signoff/release.log

signoff-record: layout
	$(MAKE) -j $(VIEW_JOBS) views
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/pme.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/pme \
	  > build/signoff/pme.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) clock-report || status=1; \
	wait $$signoff_pid || status=1; \
	cat build/signoff/pme.log; \
	exit $$status

clean:
	rm -rf $(CLEAN_DIRS)
