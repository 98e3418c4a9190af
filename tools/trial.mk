# ----------------------------------------------------------------------------
# trial.mk : synthesis runs of the product trial
# ----------------------------------------------------------------------------

# ============================================================================
# Tools and folders
# ============================================================================

STA         := sta
STA_VERSION := $(shell $(STA) -version 2>/dev/null | head -n 1)

TRIAL_SCRIPT     := tools/trial_synth.tcl
TRIAL_STA_SCRIPT := scripts/trial_sta.tcl
TRIAL_TABLE      := tools/trial_table.py

# Another PERIOD (ps) runs the whole trial in build/trial/sweep/PERIOD, to
# show how far the areas move with the clock alone
PERIOD := 937.5

ifeq ($(PERIOD),937.5)
TRIAL_DIR := build/trial
TRIAL_SDC := tests/trial/trial.sdc
else
TRIAL_DIR := build/trial/sweep/$(PERIOD)
TRIAL_SDC := $(TRIAL_DIR)/trial.sdc

$(TRIAL_SDC): tests/trial/trial.sdc
	mkdir -p $(@D)
	sed 's/^set core_period .*/set core_period $(PERIOD)/' $< > $@
endif

TRIAL_TABLES := $(TRIAL_DIR)/trial.csv $(TRIAL_DIR)/cell_kinds.csv

# ============================================================================
# Sources
# ============================================================================

# Release 1.3's forms are kept in tests/trial, the new forms are those of rtl
TRIAL_TODAY_SOURCES := tests/trial/product_trial.sv tests/trial/today_multiplier.sv rtl/clock_gate.sv
TRIAL_LANE_SOURCES  := tests/trial/lane_trial.sv rtl/clock_gate.sv tests/trial/today_lane_product.svh
TRIAL_BOOTH_SOURCES := tests/trial/product_trial.sv rtl/pipe_multiplier.sv rtl/booth_product.sv \
                       rtl/product_finish.sv rtl/clock_gate.sv

# ============================================================================
# Products and forms
# ============================================================================

# SUBTRACT=2 is 2'b10: the second term is subtracted
TRIAL_P1_PARAMETERS := A_WIDTH=32 B_WIDTH=18 TERMS=1 SUBTRACT=0 RESULT_LSB=16 RESULT_WIDTH=32
TRIAL_P2_PARAMETERS := A_WIDTH=32 B_WIDTH=18 TERMS=2 SUBTRACT=2 RESULT_LSB=16 RESULT_WIDTH=32
TRIAL_P3_PARAMETERS := A_WIDTH=32 B_WIDTH=32 TERMS=1 SUBTRACT=0 RESULT_LSB=24 RESULT_WIDTH=32

TRIAL_PRODUCTS := p1 p2 p3
TRIAL_FORMS    := today carry_save added
TRIAL_RUNS     := $(foreach product,$(TRIAL_PRODUCTS),$(foreach form,$(TRIAL_FORMS),$(product)_$(form)))

TRIAL_OPERAND_CELLS := operand_*

# $(call trial_run,RUN,TOP,SOURCES,DEFINES,PARAMETERS,STAGE1,RESULT)
define trial_run
RUN_TOP_$(1)        := $(2)
RUN_SOURCES_$(1)    := $(3)
RUN_DEFINES_$(1)    := $(4)
RUN_PARAMETERS_$(1) := $(5)
RUN_STAGE1_$(1)     := $(6)
RUN_RESULT_$(1)     := $(7)
endef

# The lane's functions for P1 today, the multiplier for the rest
$(eval $(call trial_run,p1_today,lane_trial,$(TRIAL_LANE_SOURCES),,,parts*,result*))
$(eval $(call trial_run,p2_today,product_trial,$(TRIAL_TODAY_SOURCES),TODAY_FORM,\
  $(TRIAL_P2_PARAMETERS),u_multiplier.g_levels*,u_multiplier.result*))
$(eval $(call trial_run,p3_today,product_trial,$(TRIAL_TODAY_SOURCES),TODAY_FORM,\
  $(TRIAL_P3_PARAMETERS),u_multiplier.g_levels*,u_multiplier.result*))

$(foreach product,$(TRIAL_PRODUCTS),$(eval $(call trial_run,$(product)_carry_save,product_trial,\
  $(TRIAL_BOOTH_SOURCES),,$(TRIAL_P$(subst p,,$(product))_PARAMETERS) CARRY_SAVE=1,u_multiplier.stored*,u_multiplier.result*)))
$(foreach product,$(TRIAL_PRODUCTS),$(eval $(call trial_run,$(product)_added,product_trial,\
  $(TRIAL_BOOTH_SOURCES),,$(TRIAL_P$(subst p,,$(product))_PARAMETERS) CARRY_SAVE=0,u_multiplier.stored*,u_multiplier.result*)))

# ============================================================================
# Runs
# ============================================================================

run_stages = $(TRIAL_OPERAND_CELLS),$(RUN_STAGE1_$(1)),$(RUN_RESULT_$(1))

# Environment of both scripts of a run
run_env = RUN_DIR=$(CURDIR)/$(TRIAL_DIR)/$(1) TOP=$(RUN_TOP_$(1)) CELL_LIBS="$(SYNTH_CELL_LIBS)" \
  SDC_FILE=$(CURDIR)/$(TRIAL_SDC) OPERAND_CELLS='$(TRIAL_OPERAND_CELLS)' \
  STAGE1_CELLS='$(RUN_STAGE1_$(1))' RESULT_CELLS='$(RUN_RESULT_$(1))'

# $(call trial_rule,RUN): synthesis of one product form in $(TRIAL_DIR)/RUN,
# a folder that each run empties
define trial_rule
$(call hash_rule,$(TRIAL_DIR)/$(1).sha256,$(RUN_SOURCES_$(1)) $(TRIAL_SDC) $(TRIAL_SCRIPT) \
  $(TRIAL_STA_SCRIPT) $(SYNTH_CELL_LIBS),$(SYNTH_TOOL_ID) sta=$(STA_VERSION) top=$(RUN_TOP_$(1)) \
  defines=$(RUN_DEFINES_$(1)) parameters=$(RUN_PARAMETERS_$(1)) stages=$(call run_stages,$(1)) threads=$(THREADS))
$(TRIAL_DIR)/$(1).sha256: | $(LIB_DONE) $(TRIAL_SDC)

$(TRIAL_DIR)/$(1)/done: $(TRIAL_DIR)/$(1).sha256
	@test -n "$(SYNTH_VERSION)" || { echo "trial: $(SYNTH) not found" >&2; exit 1; }
	rm -rf $(TRIAL_DIR)/$(1)
	mkdir -p $(TRIAL_DIR)/$(1)
	$(call run_env,$(1)) THREADS=$(THREADS) EFFORT=$(SYNTH_EFFORT) \
	SOURCES="$(abspath $(filter-out %.svh,$(RUN_SOURCES_$(1))))" INCLUDES="$(CURDIR)/tests/trial" \
	DEFINES="$(RUN_DEFINES_$(1))" PARAMETERS="$(RUN_PARAMETERS_$(1))" \
	$(SYNTH) --run-record $(TRIAL_DIR)/$(1)/run_record.txt $(TRIAL_SCRIPT) > $(TRIAL_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -n 30 $(TRIAL_DIR)/$(1)/synth.log >&2; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(TRIAL_DIR)/$(1)/synth.log || true
	$(call run_env,$(1)) $(STA) -no_init -no_splash -threads 1 -exit $(TRIAL_STA_SCRIPT) \
	  > $(TRIAL_DIR)/$(1)/sta.log 2>&1 || { tail -n 30 $(TRIAL_DIR)/$(1)/sta.log >&2; exit 1; }
	touch $$@
endef

$(foreach run,$(TRIAL_RUNS),$(eval $(call trial_rule,$(run))))

# ============================================================================
# Tables
# ============================================================================

# Each run takes THREADS threads, so the runs go one at a time even under -j
.NOTPARALLEL: $(TRIAL_TABLES)

$(TRIAL_TABLES) &: $(foreach run,$(TRIAL_RUNS),$(TRIAL_DIR)/$(run)/done) $(TRIAL_TABLE)
	$(PYTHON) $(TRIAL_TABLE) --runs $(TRIAL_DIR) --order "$(TRIAL_RUNS)" --tool "$(SYNTH_TOOL_ID)" \
	  --table $(TRIAL_DIR)/trial.csv --kinds $(TRIAL_DIR)/cell_kinds.csv \
	  --stages "$(foreach run,$(TRIAL_RUNS),$(run)=$(call run_stages,$(run)))"
