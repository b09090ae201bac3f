# ----------------------------------------------------------------------
# sim.mk   Poppy runs of the testbench and the X check
# ----------------------------------------------------------------------

SIM_DIR         := $(BUILD)/sim
SIM_THREADS     ?= 4
SIM_DESIGN      := designs/adu_top.json
SIM_CONFIG      := signoff/adu_top.toml
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RUN          = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Sources, runs and the first clock's period, from the design description.
# A run's plusargs are joined by @ here, so that each run is one word.
sim_json = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(SIM_DESIGN))

sim_files_expression    := " ".join(design["files"] + design["bench"]["files"])
sim_plusargs_expression := " ".join(run.replace(" ", "@") for run in design["bench"]["plusargs"])
sim_period_expression   := design["clocks"][0]["period_ns"]

SIM_SOURCES   := $(call sim_json,$(sim_files_expression)) $(wildcard rtl/macro/*.sv)
SIM_PLUSARGS  := $(call sim_json,$(sim_plusargs_expression))
SIM_PERIOD_NS := $(call sim_json,$(sim_period_expression))

# +test=random@+seed=2 is run random_seed2, with --seed 2
sim_name = $(subst =,,$(subst @+,_,$(patsubst +test=%,%,$(1))))
sim_seed = $(or $(patsubst +seed=%,%,$(filter +seed=%,$(subst @, ,$(1)))),1)

SIM_NAMES := $(foreach run,$(SIM_PLUSARGS),$(call sim_name,$(run)))

.PHONY: sim sim-xcheck sim-xcheck-fail-case $(addprefix sim-,$(SIM_NAMES)) FORCE

# ----------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------

sim_list_command = $(PYTHON) tools/sim_files.py $(SIM_DESIGN) --config $(SIM_CONFIG) \
  $(addprefix --cell-model ,$(SIM_CELL_MODELS))

$(SIM_DIR)/bench.f: $(SIM_DESIGN) $(SIM_CONFIG) tools/sim_files.py FORCE
	@mkdir -p $(@D)
	@$(sim_list_command) --bench --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIM_DIR)/xcheck.f: $(SIM_DESIGN) $(SIM_CONFIG) tools/sim_files.py FORCE
	@mkdir -p $(@D)
	@$(sim_list_command) --extra tests/xcheck_tb.sv --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------
# Testbench runs, four states
# ----------------------------------------------------------------------

# A run passes on exit 0 when its last BENCH line is BENCH PASS and no
# BENCH FAIL was printed. Its result file is written either way, and
# sim fails afterwards, so that one call reports every run.
define sim_bench_run
$(SIM_DIR)/runs/$(call sim_name,$(1)).result: $(SIM_DIR)/bench.f $(SIM_SOURCES)
	@mkdir -p $$(@D)
	@echo "simulation $(call sim_name,$(1))"
	@log=$$(@:.result=.log) ; start=$$$$(date +%s) ; status=0 ; \
	  $$(SIM_RUN) -f $$< --top adu_tb --seed $(call sim_seed,$(1)) $(subst @, ,$(1)) \
	    +period_ns=$$(SIM_PERIOD_NS) > $$$$log 2>&1 || status=$$$$? ; \
	  seconds=$$$$(( $$$$(date +%s) - start )) ; \
	  last=$$$$(grep -E '^BENCH (PASS|FAIL)' $$$$log | tail -n 1 || true) ; \
	  if [ $$$$status -eq 0 ] && [ "$$$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$$$log ; then \
	    verdict=PASS ; else verdict="FAIL exit $$$$status" ; fi ; \
	  echo "$(call sim_name,$(1)) $$$$verdict $$$${seconds}s" > $$@

sim-$(call sim_name,$(1)): $(SIM_DIR)/runs/$(call sim_name,$(1)).result
	@cat $$< ; grep -q ' PASS ' $$< || { rm -f $$< ; exit 1 ; }
endef

$(foreach run,$(SIM_PLUSARGS),$(eval $(call sim_bench_run,$(run))))

# A failed run's result is removed once reported, so the next call runs
# it again.
sim: $(foreach name,$(SIM_NAMES),$(SIM_DIR)/runs/$(name).result)
	@cat $^ | column -t | tee $(SIM_DIR)/summary.txt
	@failed=$$(grep -L ' PASS ' $^ || true) ; rm -f $$failed ; [ -z "$$failed" ]

# ----------------------------------------------------------------------
# X check after reset
# ----------------------------------------------------------------------

sim-xcheck: $(SIM_DIR)/xcheck.f tests/xcheck_tb.sv
	@status=0 ; $(SIM_RUN) -f $< --top xcheck_tb --seed 1 > $(SIM_DIR)/xcheck.log 2>&1 || status=$$? ; \
	  grep -m 12 -E 'xcheck: |BENCH' $(SIM_DIR)/xcheck.log || true ; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/xcheck.log

# Without reset the outputs stay unknown, so this run must fail.
sim-xcheck-fail-case: $(SIM_DIR)/xcheck.f tests/xcheck_tb.sv
	@status=0 ; $(SIM_RUN) -f $< --top xcheck_tb --seed 1 +skip_reset > $(SIM_DIR)/xcheck_fail.log 2>&1 || status=$$? ; \
	  grep -m 3 -E 'xcheck: |BENCH' $(SIM_DIR)/xcheck_fail.log || true ; \
	  if [ $$status -ne 0 ] && grep -q 'xcheck: unknown' $(SIM_DIR)/xcheck_fail.log ; then \
	    echo "X check failed without reset, as expected" ; \
	  else echo "X check did not fail without reset (exit $$status)" ; exit 1 ; fi
