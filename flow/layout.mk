# ----------------------------------------------------------------------------
# layout.mk : layout stages from floorplan to GDS
# ----------------------------------------------------------------------------

# Each stage restarts from the DEF of the one before. A stage is redone when
# the hash of its inputs changes: the hash file is rewritten only then.

.PHONY: floorplan scan place picture cts route droute eco gds final-picture update-picture layout clock-report \
        layout-ci layout-cases check-floorplan check-floorplan-cases check-pin-cases \
        check-limits check-limits-cases spare-summary

# ============================================================================
# Inputs
# ============================================================================

LAYOUT_THREADS := 8
LAYOUT_DIR     ?= build/layout
PLATFORM_DIR   := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL     := $(PLATFORM_DIR)/setRC.tcl

LIBS_SS := $(SYNTH_CELL_LIBS) $(MACRO_LIBS)
LIBS_FF := $(FF_CELL_LIBS) $(MACRO_LIBS)
LIBS_TT := $(TT_CELL_LIBS) $(MACRO_LIBS)

LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_SDC     := $(FUNC_SDC) $(SHIFT_SDC) constraints/common.sdc $(SIGNOFF_SDC_DIR)/sdc.tcl
PNR_HOOK       := $(wildcard tools/pnr_hook.tcl)
FLOW_COMMON    := flow/settings.tcl flow/common.tcl $(PNR_HOOK)
ROUTE_HOOK     := $(wildcard tools/route_hook.tcl)
ROUTED_COMMON  := $(FLOW_COMMON) flow/routed.tcl $(ROUTE_HOOK)

LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
              TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
              LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_TT="$(LIBS_TT)" \
              NETLIST=$(LAYOUT_NETLIST) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC)

PNR_ID = $(shell $(PNR) -version 2>/dev/null | head -n 1)
OPENROAD_ID = $(shell $(OPENROAD) -version 2>/dev/null | head -n 1)

FLOORPLAN_DEF  := $(LAYOUT_DIR)/floorplan.def
SCAN_DEF       := $(LAYOUT_DIR)/scan.def
PLACED_DEF     := $(LAYOUT_DIR)/pme_placed.def
PLACED_PNG     := $(LAYOUT_DIR)/pme_placed.png
CHAIN_LIST     := $(LAYOUT_DIR)/pme_chains.tsv
PLACED_CHAIN_LIST := $(LAYOUT_DIR)/pme_chains_placed.tsv
SPARE_TABLE    := $(LAYOUT_DIR)/reports/spares.tsv
SPARE_SUMMARY  := $(LAYOUT_DIR)/reports/spares.rst
CTS_DEF        := $(LAYOUT_DIR)/pme_cts.def
CTS_CHAIN_LIST := $(LAYOUT_DIR)/pme_chains_cts.tsv
ROUTE_DEF      := $(LAYOUT_DIR)/pme_groute.def
ROUTE_GUIDE    := $(LAYOUT_DIR)/pme_groute.guide
DROUTE_DEF     := $(LAYOUT_DIR)/pme_droute.def
FINAL_DEF      := $(LAYOUT_DIR)/pme_final.def
FINAL_NETLIST  := $(LAYOUT_DIR)/pme_final.v
FINAL_GDS      := $(LAYOUT_DIR)/pme.gds
ROUTED_PNG     := $(LAYOUT_DIR)/pme_routed.png
ROUTED_SMALL   := $(LAYOUT_DIR)/pme_routed_small.png

# ============================================================================
# Hashes
# ============================================================================

# All libraries and views are hashed once for every stage
$(LAYOUT_DIR)/views.sha256: FORCE | $(LIB_DONE)
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TRACKS_TCL) $(RC_TCL) \
	  $(sort $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call stage_hash,NAME,TOOL_ID,INPUTS)
define stage_hash
$(LAYOUT_DIR)/$(1).sha256: $(LAYOUT_DIR)/views.sha256 $(3) FORCE
	@{ echo "$(2) threads=$(LAYOUT_THREADS)"; \
	   sha256sum $(LAYOUT_DIR)/views.sha256 $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call run_pnr,NAME,SCRIPT,EXTRA_ENV)
define run_pnr
	@echo "layout: $(1) ($(2))"
	@$(LAYOUT_ENV) PNR_HOOK=$(PNR_HOOK) $(3) \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit $(2) \
	  > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log >&2; exit 1; }
endef

# ============================================================================
# Floorplan, scan and placement
# ============================================================================

$(eval $(call stage_hash,floorplan,$$(PNR_ID),$(LAYOUT_NETLIST) $(FLOW_COMMON) \
  flow/pins.tcl flow/pin_places.tsv flow/pdn.tcl flow/floorplan.tcl))

$(FLOORPLAN_DEF): $(LAYOUT_DIR)/floorplan.sha256
	$(call run_pnr,floorplan,flow/floorplan.tcl)
	@head -n 9 $(LAYOUT_DIR)/reports/floorplan.rpt

$(eval $(call stage_hash,scan,$$(PNR_ID),$(FLOORPLAN_DEF) $(FLOW_COMMON) \
  flow/pins.tcl flow/netlist.tcl flow/scan.tcl))

$(SCAN_DEF) $(CHAIN_LIST) &: $(LAYOUT_DIR)/scan.sha256
	$(call run_pnr,scan,flow/scan.tcl)
	@grep -E '^(chain|scan enable)' $(LAYOUT_DIR)/logs/scan.log

$(eval $(call stage_hash,place,$$(PNR_ID),$(SCAN_DEF) $(CHAIN_LIST) $(LAYOUT_SDC) $(FLOW_COMMON) \
  flow/netlist.tcl flow/spares.tcl flow/place.tcl))

$(PLACED_DEF) $(PLACED_NETLIST) $(PLACED_CHAIN_LIST) $(SPARE_TABLE) &: $(LAYOUT_DIR)/place.sha256
	$(call run_pnr,place,flow/place.tcl)
	@cat $(LAYOUT_DIR)/reports/placed.slack
	@grep '^spare cells' $(LAYOUT_DIR)/logs/place.log

$(eval $(call stage_hash,picture,$$(OPENROAD_ID),$(PLACED_DEF) flow/picture.tcl))

$(PLACED_PNG): $(LAYOUT_DIR)/picture.sha256
	@echo "layout: picture ($@)"
	@$(LAYOUT_ENV) PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(LAYOUT_THREADS) -no_init -no_splash \
	  -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/picture.log >&2; exit 1; }

floorplan: $(FLOORPLAN_DEF)
scan: $(SCAN_DEF)
place: $(PLACED_DEF)
picture: $(PLACED_PNG)

# ============================================================================
# Clock tree and global route
# ============================================================================

$(eval $(call stage_hash,cts,$$(PNR_ID),$(PLACED_DEF) $(PLACED_CHAIN_LIST) $(LAYOUT_SDC) \
  $(FLOW_COMMON) flow/netlist.tcl flow/cts.tcl))

$(CTS_DEF) $(CTS_CHAIN_LIST) &: $(LAYOUT_DIR)/cts.sha256
	$(call run_pnr,cts,flow/cts.tcl)
	@cat $(LAYOUT_DIR)/reports/cts.slack

$(eval $(call stage_hash,route,$$(PNR_ID),$(CTS_DEF) $(LAYOUT_SDC) $(FLOW_COMMON) \
  flow/route.tcl))

$(ROUTE_DEF) $(ROUTE_GUIDE) &: $(LAYOUT_DIR)/route.sha256
	$(call run_pnr,route,flow/route.tcl)
	@cat $(LAYOUT_DIR)/reports/groute.slack
	@awk '/GRT-0096/ { table = "" } /GRT-0096/, /^Total/ { table = table $$0 "\n" } \
	  END { printf "%s", table }' $(LAYOUT_DIR)/logs/route.log

cts: $(CTS_DEF)
route: $(ROUTE_DEF)

# ============================================================================
# CI checks
# ============================================================================

CHECK_FLOORPLAN := scripts/check_floorplan.py
CHECK_ARGS = --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF) --chains $(PLACED_CHAIN_LIST) \
             --settings flow/settings.tcl --limits signoff/pme.limits.toml \
             --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# $(call run_ci_check,MODE,SDC,DEF,CASE)
define run_ci_check
	$(LAYOUT_ENV) CHECK_MODE=$(1) CHECK_SDC=$(2) CHECK_DEF=$(3) CHECK_CASE=$(4) \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit flow/ci_check.tcl
endef

$(LAYOUT_DIR)/ci_%.passed: $(PLACED_DEF) $(LAYOUT_SDC) $(FLOW_COMMON) flow/ci_check.tcl
	@rm -f $@
	@echo "layout: ci_check $* ($(PLACED_DEF))"
	@$(call run_ci_check,$*,constraints/$*.sdc,$(PLACED_DEF)) > $(LAYOUT_DIR)/logs/ci_$*.log 2>&1 \
	  || { grep -E '^(FAIL|ci_check)|^Warning|^  ' $(LAYOUT_DIR)/logs/ci_$*.log | head -n 60 >&2; exit 1; }
	@tail -n 1 $(LAYOUT_DIR)/logs/ci_$*.log
	touch $@

$(LAYOUT_DIR)/floorplan_check.passed: $(PLACED_DEF) $(FLOORPLAN_DEF) $(PLACED_CHAIN_LIST) \
    $(CHECK_FLOORPLAN) flow/settings.tcl signoff/pme.limits.toml
	rm -f $@
	$(PYTHON) $(CHECK_FLOORPLAN) $(CHECK_ARGS)
	touch $@

check-floorplan: $(LAYOUT_DIR)/floorplan_check.passed

layout-ci: $(LAYOUT_DIR)/ci_func.passed $(LAYOUT_DIR)/ci_shift.passed check-floorplan \
           check-floorplan-cases check-limits-cases check-pin-cases

ci-flow: layout-ci

# ============================================================================
# Bad inputs
# ============================================================================

# Each case must be refused with the message its header expects. The
# floorplan checker reads a small DEF of its own, the layout checks apply
# a change to the placed design before checking it.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.def))
LAYOUT_CASES    := $(sort $(wildcard tests/cases/layout_*.tcl))
case_field = $$(sed -n 's/^\# $(1): //p' $(2))

check-floorplan-cases:
	@mkdir -p $(LAYOUT_DIR)/logs
	@for case in $(FLOORPLAN_CASES); do \
	  log=$(LAYOUT_DIR)/logs/$$(basename $$case).log; \
	  chains=$(call case_field,chains,$$case); \
	  if $(PYTHON) $(CHECK_FLOORPLAN) --def $$case --only $(call case_field,check,$$case) \
	       $${chains:+--chains $$chains} --settings flow/settings.tcl \
	       --limits signoff/pme.limits.toml --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	       > $$log 2>&1; then \
	    echo "check-floorplan-cases: $$case was accepted" >&2; exit 1; \
	  fi; \
	  expect="$(call case_field,expect,$$case)"; \
	  grep -q -E "$$expect" $$log || { echo "check-floorplan-cases: $$case failed otherwise" >&2; \
	    cat $$log >&2; exit 1; }; \
	  echo "refused $$case: $$(grep -m 1 -E "$$expect" $$log)"; \
	done

# A pin table that misses a port must stop the floorplan
PIN_CASE := tests/cases/pin_places_missing.tsv

check-pin-cases: $(LAYOUT_NETLIST) | $(LIB_DONE)
	@mkdir -p $(LAYOUT_DIR)/pin_case/logs $(LAYOUT_DIR)/pin_case/reports
	@if $(LAYOUT_ENV) LAYOUT_DIR=$(LAYOUT_DIR)/pin_case PIN_PLACES=$(PIN_CASE) PNR_HOOK=$(PNR_HOOK) \
	     $(PNR) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit flow/floorplan.tcl \
	     > $(LAYOUT_DIR)/pin_case/logs/floorplan.log 2>&1; then \
	  echo "check-pin-cases: $(PIN_CASE) was accepted" >&2; exit 1; \
	fi
	@grep -q -E "pins placed from .* for .* ports" $(LAYOUT_DIR)/pin_case/logs/floorplan.log \
	  || { echo "check-pin-cases: $(PIN_CASE) failed otherwise" >&2; \
	       tail -n 20 $(LAYOUT_DIR)/pin_case/logs/floorplan.log >&2; exit 1; }
	@echo "refused $(PIN_CASE): $$(grep -m 1 -E 'pins placed from .* for .* ports' $(LAYOUT_DIR)/pin_case/logs/floorplan.log)"

layout-cases: $(PLACED_DEF) check-floorplan-cases
	@for case in $(LAYOUT_CASES); do \
	  log=$(LAYOUT_DIR)/logs/$$(basename $$case).log; \
	  mode=$(call case_field,mode,$$case); \
	  if $(call run_ci_check,$$mode,constraints/$$mode.sdc,$(PLACED_DEF),$$case) > $$log 2>&1; then \
	    echo "layout-cases: $$case was accepted" >&2; exit 1; \
	  fi; \
	  expect="$(call case_field,expect,$$case)"; \
	  grep -q -E "$$expect" $$log || { echo "layout-cases: $$case failed otherwise" >&2; \
	    tail -n 20 $$log >&2; exit 1; }; \
	  echo "refused $$case: $$(grep -m 1 -E "$$expect" $$log)"; \
	done

# ============================================================================
# Detailed route
# ============================================================================

$(eval $(call stage_hash,droute,$$(PNR_ID),$(ROUTE_DEF) $(ROUTE_GUIDE) $(LAYOUT_SDC) \
  $(ROUTED_COMMON) flow/droute.tcl))

$(DROUTE_DEF): $(LAYOUT_DIR)/droute.sha256
	$(call run_pnr,droute,flow/droute.tcl,ROUTE_HOOK=$(ROUTE_HOOK))
	@cat $(LAYOUT_DIR)/reports/droute.route $(LAYOUT_DIR)/reports/droute.slack

droute: $(DROUTE_DEF)

# ============================================================================
# ECO on the routed design
# ============================================================================

$(eval $(call stage_hash,eco,$$(PNR_ID),$(DROUTE_DEF) $(LAYOUT_SDC) $(ROUTED_COMMON) flow/netlist.tcl \
  flow/eco.tcl))

$(FINAL_DEF) $(FINAL_NETLIST) &: $(LAYOUT_DIR)/eco.sha256
	$(call run_pnr,eco,flow/eco.tcl,ROUTE_HOOK=$(ROUTE_HOOK))
	@cat $(LAYOUT_DIR)/reports/final.route $(LAYOUT_DIR)/reports/final.slack

eco: $(FINAL_DEF)

# ============================================================================
# Limits of the final layout
# ============================================================================

# The ECO stage writes a limit report for each mode from the last
# extraction; any violator there stops the layout
CHECK_LIMITS := scripts/check_limits.py
LIMIT_REPORTS := func=$(LAYOUT_DIR)/reports/final.drv.rpt shift=$(LAYOUT_DIR)/reports/final.drv_shift.rpt
LIMIT_CASES  := $(sort $(wildcard tests/cases/limits_*.rpt))

$(LAYOUT_DIR)/limits_check.passed: $(FINAL_DEF) $(CHECK_LIMITS)
	@rm -f $@
	$(PYTHON) $(CHECK_LIMITS) $(LIMIT_REPORTS)
	@touch $@

check-limits: $(LAYOUT_DIR)/limits_check.passed

# Each case must be refused with the message that its header expects
check-limits-cases:
	@for case in $(LIMIT_CASES); do \
	  expect="$(call case_field,expect,$$case)"; \
	  if output=$$($(PYTHON) $(CHECK_LIMITS) case=$$case); then \
	    echo "$$output"; echo "check-limits-cases: $$case was accepted" >&2; exit 1; \
	  fi; \
	  grep -q -E "$$expect" <<< "$$output" || { echo "$$output"; \
	    echo "check-limits-cases: $$case failed otherwise" >&2; exit 1; }; \
	  echo "refused $$case: $$(grep -m 1 -E "$$expect" <<< "$$output")"; \
	done

# ============================================================================
# GDS and pictures
# ============================================================================

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_GDS   := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) \
                  $(PLATFORM_DIR)/KLayout/asap7.lyt

$(eval $(call stage_hash,gds,klayout,$(FINAL_DEF) $(PLATFORM_GDS) flow/gds.py))

$(FINAL_GDS): $(LAYOUT_DIR)/gds.sha256
	@echo "layout: gds ($@)"
	@$(LAYOUT_ENV) GDS_DEF=$(FINAL_DEF) GDS_OUT=$@.tmp $(KLAYOUT_PYTHON) flow/gds.py \
	  > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/logs/gds.log >&2; exit 1; }
	@mv $@.tmp $@
	@grep '^gds:' $(LAYOUT_DIR)/logs/gds.log

$(eval $(call stage_hash,final_picture,$$(OPENROAD_ID),$(FINAL_DEF) flow/picture.tcl))

# $(call routed_picture,PNG,RESOLUTION)
define routed_picture
	@echo "layout: picture ($(1))"
	@$(LAYOUT_ENV) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(1) PICTURE_RESOLUTION=$(2) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(LAYOUT_THREADS) -no_init -no_splash \
	  -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/$(notdir $(1)).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$(notdir $(1)).log >&2; exit 1; }
endef

# The die is 301 um wide: 0.1 um a pixel in full, 0.4 for about 800 pixels
$(ROUTED_PNG) $(ROUTED_SMALL) &: $(LAYOUT_DIR)/final_picture.sha256
	$(call routed_picture,$(ROUTED_PNG),0.1)
	$(call routed_picture,$(ROUTED_SMALL),0.4)

gds: $(FINAL_GDS)
final-picture: $(ROUTED_PNG)

# The README's picture: the small picture cut to 800 x 550 pixels and 256
# colours, so that the committed file stays near 200 kB
README_PICTURE := doc/figures/pme_routed.png

update-picture: $(ROUTED_SMALL)
	magick $(ROUTED_SMALL) -strip -resize 800x550! -colors 256 PNG8:$(README_PICTURE)
layout: $(FINAL_GDS) $(ROUTED_PNG) check-limits spare-summary

# ============================================================================
# Spare cells
# ============================================================================

# The summary for the integration notes, from the placed table. It fails
# if a spare cell was moved, resized or removed after placement.
$(SPARE_SUMMARY): $(SPARE_TABLE) $(PLACED_DEF) $(FINAL_DEF) scripts/spare_cells.py
	$(PYTHON) scripts/spare_cells.py --table $(SPARE_TABLE) --placed-def $(PLACED_DEF) \
	  --final-def $(FINAL_DEF) --lef $(CELL_LEFS) --out $@

spare-summary: $(SPARE_SUMMARY)

# ============================================================================
# Clock report
# ============================================================================

CLOCK_REPORTS := $(foreach corner,ss tt ff,$(LAYOUT_DIR)/reports/clock.$(corner).rpt)

$(eval $(call stage_hash,clock_report,$$(PNR_ID),$(FINAL_DEF) $(LAYOUT_DIR)/pme_final.spef \
  $(LAYOUT_SDC) $(FLOW_COMMON) flow/clock_report.tcl))

# One session a corner
clock_env = CLOCK_CORNER=$(1) CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(LAYOUT_DIR)/pme_final.spef \
            CLOCK_REPORT=$(LAYOUT_DIR)/reports/clock.$(1).rpt
$(CLOCK_REPORTS) &: $(LAYOUT_DIR)/clock_report.sha256
	$(call run_pnr,clock_report_ss,flow/clock_report.tcl,$(call clock_env,ss))
	$(call run_pnr,clock_report_tt,flow/clock_report.tcl,$(call clock_env,tt))
	$(call run_pnr,clock_report_ff,flow/clock_report.tcl,$(call clock_env,ff))
	@cat $(CLOCK_REPORTS)

clock-report: $(CLOCK_REPORTS)
