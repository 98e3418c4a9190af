# ----------------------------------------------------------------------------
# products.mk : product checks against exact arithmetic
# ----------------------------------------------------------------------------

.DELETE_ON_ERROR:
.PHONY: products products-sim products-proof products-proof-open products-mutant products-force

# ============================================================================
# Tools and settings
# ============================================================================

SIM    ?= poppy
EQUIV  ?= eqcheck
YOSYS  ?= yosys
ABC    ?= yosys-abc
PYTHON ?= python3

PRODUCTS_DIR          := build/products
PRODUCTS_JOBS         := 4
PRODUCTS_PROOF_JOBS   := 2
PRODUCTS_DUT_LIST     ?= tests/products/dut.f
PRODUCTS_CELL_MODELS  ?= tb/models/ICGx1_ASAP7_75t_R.sv
PRODUCTS_PAIRS        ?= 10000000
PRODUCTS_REQUIRED     ?= 10000000
PRODUCTS_STALL_CYCLES ?= 1000000
PRODUCTS_MUTANT_PAIRS ?= 2000000
PRODUCTS_PROOF_WALL_S ?= 600

PRODUCTS_SOURCES := $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(PRODUCTS_DUT_LIST) 2>/dev/null)
PRODUCTS_BENCH   := tests/products/product_bench.sv tests/products/product_check.cpp
PRODUCTS_PROOF   := tests/products/product_unrolled.sv tests/products/product_reference.sv \
                    tests/products/clock_gate_open.sv tests/products/registers_to_wires.v \
                    scripts/product_netlists.py tools/products_job.yaml
PRODUCTS_REPORT  := scripts/product_report.py

# ============================================================================
# Parameter sets
# ============================================================================

# A_WIDTH B_WIDTH TERMS SUBTRACT RESULT_LSB RESULT_WIDTH
PRODUCT_SET_1 := 32 18 1 0 16 32
PRODUCT_SET_2 := 18 18 1 0 16 18
PRODUCT_SET_3 := 32 18 2 0 16 32
PRODUCT_SET_4 := 32 18 2 2 16 32
PRODUCT_SET_5 := 32 32 1 0 24 32
PRODUCT_SET_6 := 33 33 1 0 16 29
PRODUCT_SET_7 := 17 17 1 0 16 16
PRODUCT_SET_8 := 18 18 1 0 16 17
PRODUCT_SET_9 := 32 33 1 0 16 40

# SET:CARRY_SAVE:STAGES of each run
PRODUCTS_RUNS := $(foreach set,1 2 3 4 5 6 7 8 9,$(set):1:2 $(set):0:2) 1:1:1 1:0:1

run_word         = $(word $(2),$(subst :, ,$(1)))
run_name         = set$(call run_word,$(1),1)_cs$(call run_word,$(1),2)_s$(call run_word,$(1),3)
run_seed         = $(call run_word,$(1),1)0$(call run_word,$(1),2)$(call run_word,$(1),3)
run_parameters   = $(join A_WIDTH= B_WIDTH= TERMS= SUBTRACT= RESULT_LSB= RESULT_WIDTH=,\
                     $(PRODUCT_SET_$(call run_word,$(1),1))) \
                   STAGES=$(call run_word,$(1),3) CARRY_SAVE=$(call run_word,$(1),2)
PRODUCTS_NAMES  := $(foreach run,$(PRODUCTS_RUNS),$(call run_name,$(run)))

# ============================================================================
# Rules of one run
# ============================================================================

# Counts are part of every check's inputs
$(PRODUCTS_DIR)/settings.txt: products-force
	@mkdir -p $(@D)
	@echo "$(PRODUCTS_PAIRS) $(PRODUCTS_STALL_CYCLES) $(PRODUCTS_MUTANT_PAIRS) $(PRODUCTS_PROOF_WALL_S)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call product_build,DIR,PARAMETERS,LIST)
product_build = rm -rf $(1)/obj && mkdir -p $(1) && \
  $(SIM) verilate --cc --exe --build -j 1 --verilate-jobs 1 -O3 -Wno-fatal --x-assign unique --x-initial unique \
    --top-module product_bench $(addprefix -G,$(2)) -f $(3) $(PRODUCTS_CELL_MODELS) $(PRODUCTS_BENCH) \
    --Mdir $(1)/obj -o product_check > $(1)/build.log 2>&1 \
  || { tail -n 20 $(1)/build.log >&2; echo "products: $(1) did not build" >&2; exit 1; }

# $(call product_proof,DIR,PARAMETERS,LIST) writes DIR/verdict as NAME VERDICT SECONDS.
# Exit 2 of the equivalence tool, or its wall limit, is recorded as undecided.
product_proof = rm -rf $(1) && mkdir -p $(1) && \
  $(PYTHON) scripts/product_netlists.py --work $(1) --list $(3) --yosys $(YOSYS) $(addprefix --parameter ,$(2)) && \
  cp tools/products_job.yaml $(1)/job.yaml && echo "budget_wall_s: $(PRODUCTS_PROOF_WALL_S)" >> $(1)/job.yaml && \
  cd $(1) && start=$$(date +%s.%N) && \
  { timeout $$(($(PRODUCTS_PROOF_WALL_S) + 60)) $(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; } && \
  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }") && \
  case $$status in 0) verdict=proved ;; 1) verdict=failed ;; 2|124) verdict=undecided ;; *) verdict=error ;; esac && \
  printf '%s %s %.1f\n' "$(notdir $(patsubst %/,%,$(dir $(1))))" $$verdict $$seconds > verdict && \
  tail -n 1 equiv.out | cut -c 1-200

define product_run
$(PRODUCTS_DIR)/$(1)/obj/product_check: $(PRODUCTS_BENCH) $(PRODUCTS_DUT_LIST) $(PRODUCTS_SOURCES) $(PRODUCTS_CELL_MODELS)
	$$(call product_build,$(PRODUCTS_DIR)/$(1),$(3),$(PRODUCTS_DUT_LIST))

$(PRODUCTS_DIR)/$(1)/check.passed: $(PRODUCTS_DIR)/$(1)/obj/product_check $(PRODUCTS_DIR)/settings.txt
	rm -f $$@
	$$< --name $(1) --seed $(2) --pairs $(PRODUCTS_PAIRS) --stall-cycles $(PRODUCTS_STALL_CYCLES) \
	  > $(PRODUCTS_DIR)/$(1)/check.log 2>&1 || { tail -n 15 $(PRODUCTS_DIR)/$(1)/check.log >&2; exit 1; }
	@tail -n 2 $(PRODUCTS_DIR)/$(1)/check.log
	touch $$@

$(PRODUCTS_DIR)/$(1)/proof/verdict: $(PRODUCTS_PROOF) $(PRODUCTS_DUT_LIST) $(PRODUCTS_SOURCES) $(PRODUCTS_DIR)/settings.txt
	$$(call product_proof,$(PRODUCTS_DIR)/$(1)/proof,$(3),$(abspath $(PRODUCTS_DUT_LIST)))
	@cat $$@
	@! grep -q -E ' (failed|error) ' $$@

$(PRODUCTS_DIR)/$(1)/open/verdict: $(PRODUCTS_PROOF) $(PRODUCTS_DUT_LIST) $(PRODUCTS_SOURCES) $(PRODUCTS_DIR)/settings.txt
	rm -rf $(PRODUCTS_DIR)/$(1)/open && mkdir -p $(PRODUCTS_DIR)/$(1)/open
	$(PYTHON) scripts/product_netlists.py --work $(PRODUCTS_DIR)/$(1)/open --list $(PRODUCTS_DUT_LIST) \
	  --yosys $(YOSYS) --miter --booth $(addprefix --parameter ,$(3))
	cd $(PRODUCTS_DIR)/$(1)/open && start=$$$$(date +%s.%N) && \
	{ timeout $(PRODUCTS_PROOF_WALL_S) $(ABC) -c "&r miter.aig; &cec -m" > cec.log 2>&1; status=$$$$?; } && \
	seconds=$$$$(awk "BEGIN { print $$$$(date +%s.%N) - $$$$start }") && \
	if grep -q 'Networks are equivalent' cec.log; then verdict=proved; \
	elif grep -q -i 'not equivalent' cec.log; then verdict=failed; \
	elif [ $$$$status = 124 ] || grep -q 'UNDECIDED' cec.log; then verdict=undecided; else verdict=error; fi && \
	printf '%s %s %.1f\n' $(1) $$$$verdict $$$$seconds > verdict
	@cat $$@
	@! grep -q -E ' (failed|error) ' $$@
endef

$(foreach run,$(PRODUCTS_RUNS),$(eval $(call product_run,$(call run_name,$(run)),$(call run_seed,$(run)),\
  $(call run_parameters,$(run)))))

# ============================================================================
# Mutant
# ============================================================================

# The product under test is renamed in a copy and wrapped by a module that
# inverts one result bit now and then. Both checks must fail on it.
PRODUCTS_MUTANT_DIR        := $(PRODUCTS_DIR)/mutant
PRODUCTS_MUTANT_PARAMETERS := $(call run_parameters,1:1:2)

$(PRODUCTS_MUTANT_DIR)/dut.f: $(PRODUCTS_DUT_LIST) $(PRODUCTS_SOURCES) tests/products/product_mutant.sv
	mkdir -p $(@D)
	sed 's/^module pipe_multiplier\b/module pipe_multiplier_core/' $(filter %pipe_multiplier.sv,$(PRODUCTS_SOURCES)) \
	  > $(@D)/pipe_multiplier_core.sv
	grep -q '^module pipe_multiplier_core' $(@D)/pipe_multiplier_core.sv
	printf '%s\n' $(abspath $(filter-out %pipe_multiplier.sv,$(PRODUCTS_SOURCES)) $(@D)/pipe_multiplier_core.sv \
	  tests/products/product_mutant.sv) > $@

$(PRODUCTS_MUTANT_DIR)/obj/product_check: $(PRODUCTS_BENCH) $(PRODUCTS_MUTANT_DIR)/dut.f $(PRODUCTS_CELL_MODELS)
	$(call product_build,$(PRODUCTS_MUTANT_DIR),$(PRODUCTS_MUTANT_PARAMETERS),$(PRODUCTS_MUTANT_DIR)/dut.f)

$(PRODUCTS_MUTANT_DIR)/check.failed: $(PRODUCTS_MUTANT_DIR)/obj/product_check $(PRODUCTS_DIR)/settings.txt
	rm -f $@
	if $< --name mutant --seed $(call run_seed,1:1:2) --pairs $(PRODUCTS_MUTANT_PAIRS) \
	  --stall-cycles $(PRODUCTS_STALL_CYCLES) > $(PRODUCTS_MUTANT_DIR)/check.log 2>&1; then \
	  echo "products: the check passed the mutant" >&2; exit 1; fi
	grep -q '^MISMATCH' $(PRODUCTS_MUTANT_DIR)/check.log
	grep -q '^mutant: FAIL$$' $(PRODUCTS_MUTANT_DIR)/check.log
	@grep -m 1 '^MISMATCH' $(PRODUCTS_MUTANT_DIR)/check.log
	@tail -n 2 $(PRODUCTS_MUTANT_DIR)/check.log
	touch $@

$(PRODUCTS_MUTANT_DIR)/proof.failed: $(PRODUCTS_PROOF) $(PRODUCTS_MUTANT_DIR)/dut.f $(PRODUCTS_DIR)/settings.txt
	rm -f $@
	$(call product_proof,$(PRODUCTS_MUTANT_DIR)/proof,$(PRODUCTS_MUTANT_PARAMETERS),$(abspath $(PRODUCTS_MUTANT_DIR)/dut.f))
	grep -q ' failed ' $(PRODUCTS_MUTANT_DIR)/proof/verdict
	touch $@

# ============================================================================
# Targets
# ============================================================================

PRODUCTS_CHECKS := $(foreach name,$(PRODUCTS_NAMES),$(PRODUCTS_DIR)/$(name)/check.passed)
PRODUCTS_PROOFS := $(foreach name,$(PRODUCTS_NAMES),$(PRODUCTS_DIR)/$(name)/proof/verdict)
PRODUCTS_OPEN   := $(foreach name,$(PRODUCTS_NAMES),$(PRODUCTS_DIR)/$(name)/open/verdict)
PRODUCTS_MUTANT := $(PRODUCTS_MUTANT_DIR)/check.failed $(PRODUCTS_MUTANT_DIR)/proof.failed

PRODUCTS_SUBMAKE := $(MAKE) -f $(firstword $(MAKEFILE_LIST))

# A simulation job holds one thread and a proof job up to two, so the job
# counts keep the whole run within four threads
products-sim:
	$(PRODUCTS_SUBMAKE) -j $(PRODUCTS_JOBS) $(PRODUCTS_CHECKS) $(PRODUCTS_MUTANT_DIR)/check.failed

products-proof:
	$(PRODUCTS_SUBMAKE) -j $(PRODUCTS_PROOF_JOBS) $(PRODUCTS_PROOFS) $(PRODUCTS_MUTANT_DIR)/proof.failed

products: products-sim
	$(PRODUCTS_SUBMAKE) products-proof
	$(PYTHON) $(PRODUCTS_REPORT) --dir $(PRODUCTS_DIR) --required $(PRODUCTS_REQUIRED) $(PRODUCTS_NAMES)

# Open-tool proofs, slower and often undecided, so not part of products
products-proof-open:
	$(PRODUCTS_SUBMAKE) -j $(PRODUCTS_JOBS) -k $(PRODUCTS_OPEN)
	@cat $(PRODUCTS_OPEN)

products-mutant:
	$(PRODUCTS_SUBMAKE) -j $(PRODUCTS_PROOF_JOBS) $(PRODUCTS_MUTANT)
