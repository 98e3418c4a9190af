# ----------------------------------------------------------------------------
# checks.mk : netlist checks and the bench at every lane count
# ----------------------------------------------------------------------------

# Each netlist check prints one result line and fails on a miss or when it
# cannot run. The simulator calls are in tools/checks.mk, and the bench rules
# in tools/tools.mk.

.PHONY: own-checks check-scan check-scan-cases check-reset-x check-idle-power check-netlists

# ============================================================================
# Stage under check
# ============================================================================

CHECKS_DIR     := build/checks
CHECKS_STAGE   ?= final
FINAL_NETLIST  ?= $(LAYOUT_DIR)/pme_final.v
FINAL_DEF      ?= $(LAYOUT_DIR)/pme_final.def
DROUTE_NETLIST ?= $(LAYOUT_DIR)/pme_droute.v

# The placed stage can stand in for the final one. Its wires are estimated,
# because a placed DEF has none to extract.
ifeq ($(CHECKS_STAGE),final)
STAGE_NETLIST    := $(FINAL_NETLIST)
STAGE_DEF        := $(FINAL_DEF)
STAGE_CHAINS     := $(CTS_CHAIN_LIST)
STAGE_PARASITICS := extract
else ifeq ($(CHECKS_STAGE),placed)
STAGE_NETLIST    := $(PLACED_NETLIST)
STAGE_DEF        := $(PLACED_DEF)
STAGE_CHAINS     := $(PLACED_CHAIN_LIST)
STAGE_PARASITICS := estimate
else
$(error CHECKS_STAGE must be final or placed, not '$(CHECKS_STAGE)')
endif

# ============================================================================
# Simulation inputs
# ============================================================================

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS   := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
BENCH_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# $(call fail_line,CHECK,LOG): the last line of LOG as the check's result
fail_line = { line="$$(tail -n 1 $(2))"; case "$$line" in "$(1): "*) echo "$$line" ;; \
  *) echo "$(1): FAIL $$line" ;; esac; exit 1; }

# $(call cell_list,CHECK,DIR,NETLIST): DIR emptied, with the cell models of NETLIST
cell_list = rm -rf $(2) && mkdir -p $(2) && { $(PYTHON) scripts/cell_models.py --models $(CELL_MODEL_DIR) \
  --out $(2) --extra $(MACRO_MODELS) -- $(3) > $(2)/cells.log 2>&1 || $(call fail_line,$(1),$(2)/cells.log); }

# ============================================================================
# Scan shift
# ============================================================================

SCAN_DIR     := $(CHECKS_DIR)/scan
SCAN_CASE    := tests/cases/scan_cut_chain.py
SCAN_BENCH   := tb/checks/scan_shift_tb.sv

# $(call scan_check,DIR,NETLIST,CHAINS): both clocks at 10 ns, scan_en high
scan_check = { $(PYTHON) scripts/scan_chains.py prepare --chains $(3) --netlist $(2) --out $(1)/chains.f \
    > $(1)/prepare.log 2>&1 || { cat $(1)/prepare.log; exit 1; }; } && \
  { $(call netlist_sim,$(1),shift,$(2) $(SCAN_BENCH),scan_shift_tb,$(1)/chains.f) \
    || echo "simulator exit $$?" >> $(1)/shift.messages; } && \
  $(PYTHON) scripts/scan_chains.py judge --log $(1)/shift.log --netlist $(2)

check-scan:
	@$(call cell_list,check-scan,$(SCAN_DIR),$(STAGE_NETLIST))
	@$(call scan_check,$(SCAN_DIR),$(STAGE_NETLIST),$(STAGE_CHAINS))

# The case cuts one chain of the stage's netlist, which must then fail
check-scan-cases:
	@$(call cell_list,check-scan-cases,$(SCAN_DIR)_cut,$(STAGE_NETLIST))
	@$(PYTHON) $(SCAN_CASE) $(STAGE_NETLIST) $(STAGE_CHAINS) $(SCAN_DIR)_cut/pme_cut.v > $(SCAN_DIR)_cut/case.log 2>&1 \
	  || $(call fail_line,check-scan-cases,$(SCAN_DIR)_cut/case.log)
	@expect="$$(sed -n 's/^# expect: //p' $(SCAN_CASE))"; \
	output="$$( { $(call scan_check,$(SCAN_DIR)_cut,$(SCAN_DIR)_cut/pme_cut.v,$(STAGE_CHAINS)) ; } 2>&1 )" \
	  && { echo "check-scan-cases: FAIL $(SCAN_CASE) was accepted"; exit 1; }; \
	grep -qE "$$expect" <<< "$$output" \
	  || { echo "check-scan-cases: FAIL $(SCAN_CASE) failed otherwise: $$output"; exit 1; }; \
	echo "check-scan-cases: PASS $(SCAN_CASE) refused: $$(grep -m 1 -E "$$expect" <<< "$$output")"

# ============================================================================
# Reset from X
# ============================================================================

RESET_DIR      := $(CHECKS_DIR)/reset
RESET_BENCH    := tb/checks/reset_x_tb.sv
RESET_NETLISTS := $(SYNTH_NETLIST) $(STAGE_NETLIST)

# The power-up rule at the default ratio, and at both ends of the clock
# ratio with either reset asserted and released last, one run each
RESET_RUNS := $(sort $(wildcard tests/reset_runs/*.args))

check-reset-x:
	@rm -rf $(RESET_DIR)
	@test -n "$(RESET_RUNS)" || { echo "check-reset-x: FAIL no run in tests/reset_runs"; exit 1; }
	@status=0; for run in $(RESET_RUNS); do \
	  name=$$(basename $$run .args); plusargs=$$(grep -v '^#' $$run | tr '\n' ' '); \
	  echo "check-reset-x: $$name ($$plusargs)"; \
	  runs=""; for netlist in $(RESET_NETLISTS); do \
	    dir=$(RESET_DIR)/$$name/$$(basename $$netlist .v); \
	    $(call cell_list,check-reset-x,$$dir,$$netlist); \
	    $(call netlist_sim,$$dir,reset,$$netlist $(RESET_BENCH),reset_x_tb,,$$plusargs) \
	      || echo "simulator exit $$?" >> $$dir/reset.messages; \
	    runs="$$runs --run $$netlist $$dir/reset.log"; \
	  done; \
	  $(PYTHON) scripts/reset_x.py $$runs || status=1; \
	done; \
	exit $$status

# ============================================================================
# Idle power
# ============================================================================

POWER_DIR   := $(CHECKS_DIR)/power
POWER_LIMIT := 15
RCX_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
POWER_SOURCES = $(STAGE_NETLIST) $(BENCH_FILES) tb/checks/power_dump.sv

# The workload runs once to find its windows, then once for each window,
# which the dump holds alone because the power tool reads the whole file.
check-idle-power:
	@$(call cell_list,check-idle-power,$(POWER_DIR),$(STAGE_NETLIST))
	@$(call power_sim,$(POWER_DIR),workload,$(STAGE_NETLIST) $(BENCH_FILES),pme_tb,,+test=workload) \
	  || echo "simulator exit $$?" >> $(POWER_DIR)/workload.messages
	@$(PYTHON) scripts/idle_power.py windows --log $(POWER_DIR)/workload.log --out $(POWER_DIR) --netlist $(STAGE_NETLIST) \
	  > $(POWER_DIR)/windows.log || $(call fail_line,check-idle-power,$(POWER_DIR)/windows.log)
	@for window in load idle; do \
	  $(call power_sim,$(POWER_DIR),$$window,$(POWER_SOURCES),pme_tb power_dump,$(POWER_DIR)/$$window.f,+test=workload) \
	    || { echo "check-idle-power: FAIL $$window window simulation: $$(tail -n 1 $(POWER_DIR)/$$window.messages)"; exit 1; }; \
	  grep -q '^POWER DUMP' $(POWER_DIR)/$$window.log \
	    || { echo "check-idle-power: FAIL no $$window dump (see $(POWER_DIR)/$$window.log)"; exit 1; }; \
	  $(PYTHON) scripts/vcd_pins.py --netlist $(STAGE_NETLIST) --vcd $(POWER_DIR)/$${window}_nets.vcd \
	    --out $(POWER_DIR)/$$window.vcd > $(POWER_DIR)/$${window}_pins.log 2>&1 \
	    || $(call fail_line,check-idle-power,$(POWER_DIR)/$${window}_pins.log); \
	  rm -f $(POWER_DIR)/$${window}_nets.vcd; \
	done
	@$(LAYOUT_ENV) POWER_DIR=$(POWER_DIR) POWER_DEF=$(STAGE_DEF) POWER_PARASITICS=$(STAGE_PARASITICS) \
	  RCX_RULES=$(RCX_RULES) VCD_SCOPE=pme_tb/dut LOAD_VCD=$(POWER_DIR)/load.vcd IDLE_VCD=$(POWER_DIR)/idle.vcd \
	  timeout 3600 $(OPENROAD) -threads 3 -no_init -no_splash -exit scripts/idle_power.tcl \
	  > $(POWER_DIR)/power.log 2>&1 \
	  || { echo "check-idle-power: FAIL power analysis: $$(grep -m 1 -E '^POWER ERROR|^Error|ERROR' $(POWER_DIR)/power.log)"; exit 1; }
	@rm -f $(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd
	@$(PYTHON) scripts/idle_power.py judge --table $(POWER_DIR)/power.tsv --netlist $(STAGE_NETLIST) \
	  --parasitics $(STAGE_PARASITICS) --limit $(POWER_LIMIT)

# ============================================================================
# Cells of every netlist
# ============================================================================

# The clock tree stage writes only a DEF, after hold repair, which the
# cell check reads as well
CELL_NETLISTS := $(SYNTH_NETLIST) $(PLACED_NETLIST) $(CTS_DEF) $(wildcard $(DROUTE_NETLIST)) \
                 $(if $(filter final,$(CHECKS_STAGE)),$(FINAL_NETLIST))

check-netlists:
	@$(PYTHON) scripts/netlist_cells.py $(CELL_NETLISTS)

# ============================================================================
# All checks
# ============================================================================

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# The bench runs at two lanes per grid, and bench-lanes at one and four
own-checks:
	@status=0; \
	for check in check-netlists check-scan check-reset-x check-idle-power bench bench-lanes check-e6 equiv-routed; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || status=1; \
	done; \
	exit $$status
