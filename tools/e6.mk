# ----------------------------------------------------------------------------
# e6.mk : simulator runs of the directed bench of review finding E6
# ----------------------------------------------------------------------------

# The bench drives net_rx alone, between copies of the top's reset registers,
# so it runs on the RTL. The synthesized netlist does not serve: its net_rx
# has lost head_data[31:15] and flush_request as ports and gained two unnamed
# ones, and the whole top would need the main bench's cases and a simulation
# of 100,000 cells for every trial.

.PHONY: check-e6 check-e6-cases

SIM ?= poppy

E6_DIR       := build/e6
E6_BENCH     := tests/e6/net_rx_e6_tb.sv
E6_TOP       := net_rx_e6_tb
E6_UNIT      := rtl/net_rx.sv
E6_SOURCES   := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv rtl/sync_cell.sv \
                rtl/clock_gate.sv rtl/wide_ram.sv rtl/async_fifo.sv
E6_CASES     := $(sort $(wildcard tests/e6/cases/*.sv))
E6_TIMEOUT_S := 300
E6_OPTIONS   := --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1

# Runs as N/T:busy, each with the third reset at every offset (+full=1). A
# busy core ends its phase 0 to 3 clk cycles after it sees the request.
E6_RUNS := 0.125:0 0.125:1 1.0:0 8.0:0

# The header line of a case that gives its ratio and the start of the
# failure that the bench must report
E6_CASE_LINE := // The E6 bench must fail on this file at N/T =

# $(call e6_sim,UNIT,LOG,PLUSARGS): one run with UNIT as net_rx, into LOG.
# Leaves the exit status in status, the time in ms and the last line of LOG
# that is not blank in last, marked when the run timed out.
e6_sim = start=$$(date +%s%N); status=0; \
  timeout $(E6_TIMEOUT_S) $(SIM) sim $(E6_OPTIONS) $(E6_SOURCES) $(1) $(E6_BENCH) --top $(E6_TOP) $(3) \
    > $(2) 2>&1 || status=$$?; \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last="$$(grep -v '^[[:space:]]*$$' $(2) | tail -n 1)"; \
  if [ $$status -eq 124 ]; then last="timed out after $(E6_TIMEOUT_S) s, last line: $$last"; fi

# A run passes on exit 0 with E6 PASS as its last line and no E6 FAIL line.
# A timeout, a crash, a missing tool or file, or a missing line fails it.
check-e6:
	@command -v $(SIM) > /dev/null || { echo "check-e6: FAIL the simulator $(SIM) is not on PATH"; exit 1; }
	@test -n "$(E6_RUNS)" || { echo "check-e6: FAIL no run is listed"; exit 1; }
	@rm -rf $(E6_DIR)/rtl && mkdir -p $(E6_DIR)/rtl
	@fail=0; \
	for run in $(E6_RUNS); do \
	  ratio=$${run%%:*}; busy=$${run##*:}; log=$(E6_DIR)/rtl/ratio$${ratio}_busy$${busy}.log; \
	  $(call e6_sim,$(E6_UNIT),$$log,+ratio=$$ratio +busy=$$busy +full=1); \
	  trials=$$(sed -n 's/^e6: \([0-9]*\) trials at .*/\1/p' $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "E6 PASS" ] && ! grep -q '^E6 FAIL' $$log; then \
	    echo "check-e6: PASS N/T $$ratio, busy $$busy: $$trials trials, $$ms ms"; \
	  else \
	    echo "check-e6: FAIL N/T $$ratio, busy $$busy: $${last:-no output} (exit $$status, $$ms ms, $$log)"; fail=1; \
	  fi; \
	done; \
	exit $$fail

# Every case must be failed by the bench's own checks, with the unit's
# assertions off, for the reason its header states
check-e6-cases:
	@command -v $(SIM) > /dev/null || { echo "check-e6-cases: FAIL the simulator $(SIM) is not on PATH"; exit 1; }
	@test -n "$(E6_CASES)" || { echo "check-e6-cases: FAIL no case in tests/e6/cases"; exit 1; }
	@rm -rf $(E6_DIR)/cases && mkdir -p $(E6_DIR)/cases
	@fail=0; \
	for unit in $(E6_CASES); do \
	  header=$$(grep -m 1 -F '$(E6_CASE_LINE)' $$unit); \
	  ratio=$$(sed -n 's:^$(E6_CASE_LINE) \([0-9.]*\) with\: .*:\1:p' <<< "$$header"); \
	  reason=$$(sed -n 's:^$(E6_CASE_LINE) [0-9.]* with\: ::p' <<< "$$header"); \
	  log=$(E6_DIR)/cases/$$(basename $$unit .sv).log; \
	  if [ -z "$$ratio" ] || [ -z "$$reason" ]; then \
	    echo "check-e6-cases: FAIL $$unit states no ratio or failure"; fail=1; continue; \
	  fi; \
	  $(call e6_sim,$$unit,$$log,+ratio=$$ratio +full=1 +dut_asserts=0); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [[ "$$last" == "E6 FAIL $$reason"* ]] \
	     && ! grep -q '^E6 PASS' $$log; then \
	    echo "check-e6-cases: PASS $$unit failed as it must at N/T $$ratio ($$ms ms): $$last"; \
	  else \
	    echo "check-e6-cases: FAIL $$unit was not failed for '$$reason' at N/T $$ratio: $${last:-no output} (exit $$status, $$log)"; \
	    fail=1; \
	  fi; \
	done; \
	exit $$fail
