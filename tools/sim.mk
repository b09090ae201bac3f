# ----------------------------------------------------------------------
# sim.mk   Poppy runs of the testbench and the X check
# ----------------------------------------------------------------------

SIM_DIR         := $(BUILD)/sim
SIM_THREADS     ?= 4
SIM_DESIGN      := designs/adu_top.json
SIM_CONFIG      := signoff/adu_top.toml
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RUN          = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# The macro watch reads enables inside the design, which the sign-off
# bench may not do, so it is a second top that only these runs compile.
# +macro_watch makes the workload run fail if the watch is missing.
SIM_WATCH       := tb/adu_macro_watch.sv
SIM_BENCH_TOP   := --top adu_tb --top adu_macro_watch +macro_watch

# Sources, runs and the first clock's period, from the design description.
# A run's plusargs are joined by @ here, so that each run is one word.
sim_json = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(SIM_DESIGN))

sim_files_expression    := " ".join(design["files"] + design["bench"]["files"])
sim_plusargs_expression := " ".join(run.replace(" ", "@") for run in design["bench"]["plusargs"])
sim_period_expression   := design["clocks"][0]["period_ns"]

SIM_SOURCES   := $(call sim_json,$(sim_files_expression)) $(wildcard rtl/macro/*.sv) $(SIM_WATCH)
SIM_PLUSARGS  := $(call sim_json,$(sim_plusargs_expression))
SIM_PERIOD_NS := $(call sim_json,$(sim_period_expression))

# +test=random@+seed=2 is run random_seed2, with --seed 2
sim_name = $(subst =,,$(subst @+,_,$(patsubst +test=%,%,$(1))))
sim_seed = $(or $(patsubst +seed=%,%,$(filter +seed=%,$(subst @, ,$(1)))),1)

SIM_NAMES := $(foreach run,$(SIM_PLUSARGS),$(call sim_name,$(run)))

# The design is built at window depth 1, where lookahead and the pass
# limit cannot act. These runs take a copy of the package at depth 2.
SIM_W2_DIR    := $(SIM_DIR)/w2
SIM_W2_RUNS   := +test=ordering +test=passlimit +test=credits +test=allchannel \
                 +test=random@+seed=1 +test=random@+seed=2
sim_w2_window := s/(localparam int WINDOW_DEPTH +=) *[0-9]+;/\1 2;/

.PHONY: sim sim-w2 sim-bench-faults sim-bench-faults-fail-case sim-xcheck sim-xcheck-fail-case sim-workload-fail-case sim-w2-fail-case sim-collision-fail-case \
        sim-refill-fail-case sim-w2-open-row-fail-case \
        $(addprefix sim-,$(SIM_NAMES)) FORCE

# ----------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------

sim_list_command = $(PYTHON) tools/sim_files.py $(SIM_DESIGN) --config $(SIM_CONFIG) \
  $(addprefix --cell-model ,$(SIM_CELL_MODELS))

$(SIM_DIR)/bench.f: $(SIM_DESIGN) $(SIM_CONFIG) tools/sim_files.py FORCE
	@mkdir -p $(@D)
	@$(sim_list_command) --bench --extra $(SIM_WATCH) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIM_DIR)/xcheck.f: $(SIM_DESIGN) $(SIM_CONFIG) tools/sim_files.py FORCE
	@mkdir -p $(@D)
	@$(sim_list_command) --extra tests/xcheck_tb.sv --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIM_W2_DIR)/adu_pkg.sv: rtl/adu_pkg.sv
	@mkdir -p $(@D)
	@sed -E '$(sim_w2_window)' $< > $@.new
	@grep -qE 'WINDOW_DEPTH +=  *2;' $@.new || { echo "$@: WINDOW_DEPTH not set" ; exit 1 ; }
	@mv $@.new $@

$(SIM_W2_DIR)/bench.f: $(SIM_W2_DIR)/adu_pkg.sv $(SIM_DESIGN) $(SIM_CONFIG) tools/sim_files.py FORCE
	@$(sim_list_command) --bench --extra $(SIM_WATCH) \
	  --replace rtl/adu_pkg.sv=$(SIM_W2_DIR)/adu_pkg.sv --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------
# Testbench runs, four states
# ----------------------------------------------------------------------

# A run passes on exit 0 when its last BENCH line is BENCH PASS and no
# BENCH FAIL was printed. A failing run prints BENCH FAIL and exits 1.
# Its result file is written either way, and sim fails afterwards, so
# that one call reports every run.
# $(1) is the run, $(2) its folder, $(3) its file list and $(4) a label.
define sim_bench_run
$(2)/runs/$(call sim_name,$(1)).result: $(3) $(SIM_SOURCES)
	@mkdir -p $$(@D)
	@echo "simulation $(4)$(call sim_name,$(1))"
	@log=$$(@:.result=.log) ; start=$$$$(date +%s) ; status=0 ; \
	  $$(SIM_RUN) -f $$< $$(SIM_BENCH_TOP) --seed $(call sim_seed,$(1)) $(subst @, ,$(1)) \
	    +period_ns=$$(SIM_PERIOD_NS) > $$$$log 2>&1 || status=$$$$? ; \
	  seconds=$$$$(( $$$$(date +%s) - start )) ; \
	  last=$$$$(grep -E '^BENCH (PASS|FAIL)' $$$$log | tail -n 1 || true) ; \
	  if [ $$$$status -eq 0 ] && [ "$$$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$$$log ; then \
	    verdict=PASS ; else verdict="FAIL exit $$$$status" ; fi ; \
	  echo "$(call sim_name,$(1)) $$$$verdict $$$${seconds}s" > $$@
endef

define sim_bench_target
sim-$(call sim_name,$(1)): $(SIM_DIR)/runs/$(call sim_name,$(1)).result
	@cat $$< ; grep -q ' PASS ' $$< || { rm -f $$< ; exit 1 ; }
endef

$(foreach run,$(SIM_PLUSARGS),$(eval $(call sim_bench_run,$(run),$(SIM_DIR),$(SIM_DIR)/bench.f)))
$(foreach run,$(SIM_PLUSARGS),$(eval $(call sim_bench_target,$(run))))
$(foreach run,$(SIM_W2_RUNS),$(eval $(call sim_bench_run,$(run),$(SIM_W2_DIR),$(SIM_W2_DIR)/bench.f,w2 )))

# A failed run's result is removed once reported, so the next call runs
# it again.
sim: $(foreach name,$(SIM_NAMES),$(SIM_DIR)/runs/$(name).result)
	@cat $^ | column -t | tee $(SIM_DIR)/summary.txt
	@failed=$$(grep -L ' PASS ' $^ || true) ; rm -f $$failed ; [ -z "$$failed" ]

sim-w2: $(foreach run,$(SIM_W2_RUNS),$(SIM_W2_DIR)/runs/$(call sim_name,$(run)).result)
	@cat $^ | column -t | tee $(SIM_W2_DIR)/summary.txt
	@failed=$$(grep -L ' PASS ' $^ || true) ; rm -f $$failed ; [ -z "$$failed" ]

# ----------------------------------------------------------------------
# Bench assertions on inputs that they must reject
# ----------------------------------------------------------------------

# A case passes when the bench rejects its run: exit 1, from the bench's
# final fatal check or an assertion, BENCH FAIL and no BENCH PASS, and an
# error that matches $$pattern. Any other exit code (a crash, a missing
# simulator) fails the case.
sim_expect_rejected = \
  grep -m 1 -E "$$pattern" $$log || true ; \
  if [ $$status -eq 1 ] && grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && \
     grep -qE -- "$$pattern" $$log ; then \
    echo "$@: rejected as expected (exit 1, BENCH FAIL)" ; \
  else echo "$@: not rejected as expected (exit $$status), see $$log" ; exit 1 ; fi

# Credits held only briefly leave the queue macros unread, so the refill
# assertion of the workload must fail.
sim-workload-fail-case: $(SIM_DIR)/bench.f $(SIM_SOURCES)
	@log=$(SIM_DIR)/workload_fail.log ; status=0 ; pattern='no read of the queue_pc0_normal macro' ; \
	  $(SIM_RUN) -f $< $(SIM_BENCH_TOP) --seed 1 +test=workload \
	    +backlog=off +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || status=$$? ; \
	  $(sim_expect_rejected)

# A design whose pass limit is raised above the specified 4 must fail the
# passlimit run at depth 2.
sim-w2-fail-case: $(SIM_W2_DIR)/adu_pkg.sv tests/cases/bench/pass_limit_raised.sed $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/w2_fail
	@sed -f tests/cases/bench/pass_limit_raised.sed $< > $(SIM_DIR)/w2_fail/adu_pkg.sv
	@! cmp -s $< $(SIM_DIR)/w2_fail/adu_pkg.sv
	@$(sim_list_command) --bench --extra $(SIM_WATCH) \
	  --replace rtl/adu_pkg.sv=$(SIM_DIR)/w2_fail/adu_pkg.sv --out $(SIM_DIR)/w2_fail/bench.f
	@log=$(SIM_DIR)/w2_fail/passlimit.log ; status=0 ; pattern='oldest entry passed [0-9]+ times, limit 4' ; \
	  $(SIM_RUN) -f $(SIM_DIR)/w2_fail/bench.f $(SIM_BENCH_TOP) --seed 1 \
	    +test=passlimit +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || status=$$? ; \
	  $(sim_expect_rejected)

# A refill pick that always takes the lowest bank starves the last bank
# of a link, so the refill wait of the ordering run must fail.
sim-refill-fail-case: $(SIM_DIR)/bench.f tests/cases/bench/refill_lowest_bank.sed $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/refill_fail
	@sed -f tests/cases/bench/refill_lowest_bank.sed rtl/chan/chan_bankq.sv > $(SIM_DIR)/refill_fail/chan_bankq.sv
	@! cmp -s rtl/chan/chan_bankq.sv $(SIM_DIR)/refill_fail/chan_bankq.sv
	@$(sim_list_command) --bench --extra $(SIM_WATCH) \
	  --replace rtl/chan/chan_bankq.sv=$(SIM_DIR)/refill_fail/chan_bankq.sv --out $(SIM_DIR)/refill_fail/bench.f
	@log=$(SIM_DIR)/refill_fail/ordering.log ; status=0 ; pattern='oldest element .* not issued in [0-9]+ cycles' ; \
	  $(SIM_RUN) -f $(SIM_DIR)/refill_fail/bench.f $(SIM_BENCH_TOP) --seed 1 \
	    +test=ordering +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || status=$$? ; \
	  $(sim_expect_rejected)

# A bank that starts from reset with row 0 open lets a row-0 entry pass
# an older one at depth 2, so the ordering run must fail there.
sim-w2-open-row-fail-case: $(SIM_W2_DIR)/adu_pkg.sv tests/cases/bench/open_row_after_reset.sed $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/open_row_fail
	@sed -f tests/cases/bench/open_row_after_reset.sed rtl/chan/chan_queue.sv > $(SIM_DIR)/open_row_fail/chan_queue.sv
	@! cmp -s rtl/chan/chan_queue.sv $(SIM_DIR)/open_row_fail/chan_queue.sv
	@$(sim_list_command) --bench --extra $(SIM_WATCH) --replace rtl/adu_pkg.sv=$< \
	  --replace rtl/chan/chan_queue.sv=$(SIM_DIR)/open_row_fail/chan_queue.sv --out $(SIM_DIR)/open_row_fail/bench.f
	@log=$(SIM_DIR)/open_row_fail/ordering.log ; status=0 ; pattern='no open row after reset: command 0' ; \
	  $(SIM_RUN) -f $(SIM_DIR)/open_row_fail/bench.f $(SIM_BENCH_TOP) --seed 1 \
	    +test=ordering +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || status=$$? ; \
	  $(sim_expect_rejected)

# Each line of tests/cases/bench_faults.txt gives a run with a fault put
# into the bench's own models (+fault=...) and the text that one of its
# errors must hold. The run must print BENCH FAIL and no BENCH PASS, hold
# that text and exit 1. Any other exit code (0 from a bench that only
# printed its failure, a crash, a missing simulator) is not a rejection.
BENCH_FAULTS ?= tests/cases/bench_faults.txt

sim-bench-faults: $(SIM_DIR)/bench.f $(BENCH_FAULTS) $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/bench_faults
	@n=0 ; bad=0 ; \
	  while IFS= read -r line ; do \
	    case "$$line" in ''|'#'*) continue ;; esac ; \
	    args=$$(printf '%s\n' "$$line" | sed -E 's/^((\+[^ ]+ +)*\+[^ ]+) {2,}.*$$/\1/') ; \
	    text=$$(printf '%s\n' "$$line" | sed -E 's/^(\+[^ ]+ +)*\+[^ ]+ {2,}//') ; \
	    [ "$$args" != "$$line" ] && [ -n "$$text" ] || { echo "unparsed line: $$line" ; exit 1 ; } ; \
	    n=$$((n + 1)) ; log=$(SIM_DIR)/bench_faults/fault$$n.log ; status=0 ; \
	    $(SIM_RUN) -f $< $(SIM_BENCH_TOP) --seed 1 $$args \
	      +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || status=$$? ; \
	    missing= ; \
	    [ $$status -eq 1 ] || missing="$$missing, exit $$status" ; \
	    grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log || missing="$$missing, no BENCH FAIL" ; \
	    grep -qF -- "$$text" $$log || missing="$$missing, no error with the text" ; \
	    if [ -z "$$missing" ] ; then \
	      echo "failed as expected (exit 1, BENCH FAIL): $$args ($$text)" ; \
	    else echo "not rejected as expected$$missing: $$args (see $$log)" ; bad=$$((bad + 1)) ; fi ; \
	  done < $(BENCH_FAULTS) ; \
	  [ $$n -gt 0 ] || { echo "no fault runs in $(BENCH_FAULTS)" ; exit 1 ; } ; \
	  echo "bench faults: $$n runs, $$bad not rejected" ; [ $$bad -eq 0 ]

# The runner itself must fail on a fault that the bench does not have, and
# on a run that prints BENCH FAIL but exits 0. $(1) is the bad input and
# $(2) the reason that the runner must give.
sim_bench_faults_bad = \
  log=$(SIM_DIR)/$(basename $(notdir $(1))).log ; status=0 ; \
  $(MAKE) --no-print-directory sim-bench-faults BENCH_FAULTS=$(1) > $$log 2>&1 || status=$$? ; \
  grep -E 'not rejected|bench faults:' $$log || true ; \
  if [ $$status -ne 0 ] && grep -q '1 runs, 1 not rejected' $$log && grep -qF -- '$(2)' $$log ; then \
    echo "bench-fault runner failed on $(1), as expected" ; \
  else echo "bench-fault runner did not fail on $(1) as expected (exit $$status)" ; exit 1 ; fi

sim-bench-faults-fail-case: tests/cases/bench_faults_none.txt tests/cases/bench_faults_exit_zero.txt
	@$(call sim_bench_faults_bad,tests/cases/bench_faults_none.txt,no BENCH FAIL)
	@$(call sim_bench_faults_bad,tests/cases/bench_faults_exit_zero.txt,exit 0:)

# ----------------------------------------------------------------------
# X check after reset
# ----------------------------------------------------------------------

sim-xcheck: $(SIM_DIR)/xcheck.f tests/xcheck_tb.sv
	@status=0 ; $(SIM_RUN) -f $< --top xcheck_tb --seed 1 > $(SIM_DIR)/xcheck.log 2>&1 || status=$$? ; \
	  grep -m 12 -E 'xcheck: |BENCH' $(SIM_DIR)/xcheck.log || true ; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/xcheck.log && ! grep -q '^BENCH FAIL' $(SIM_DIR)/xcheck.log

# Without reset the outputs stay unknown, so this run must fail.
sim-xcheck-fail-case: $(SIM_DIR)/xcheck.f tests/xcheck_tb.sv
	@log=$(SIM_DIR)/xcheck_fail.log ; status=0 ; pattern='xcheck: unknown' ; \
	  $(SIM_RUN) -f $< --top xcheck_tb --seed 1 +skip_reset > $$log 2>&1 || status=$$? ; \
	  $(sim_expect_rejected)

# A queue macro whose refill reads the slot being written must fail the
# collision assertion of the macro watch in the workload run.
sim-collision-fail-case: $(SIM_DIR)/bench.f tests/cases/bench/refill_reads_tail.sed $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/collision_fail
	@sed -f tests/cases/bench/refill_reads_tail.sed rtl/chan/chan_bankq.sv > $(SIM_DIR)/collision_fail/chan_bankq.sv
	@! cmp -s rtl/chan/chan_bankq.sv $(SIM_DIR)/collision_fail/chan_bankq.sv
	@$(sim_list_command) --bench --extra $(SIM_WATCH) \
	  --replace rtl/chan/chan_bankq.sv=$(SIM_DIR)/collision_fail/chan_bankq.sv --out $(SIM_DIR)/collision_fail/bench.f
	@log=$(SIM_DIR)/collision_fail/workload.log ; status=0 ; pattern='queue macro collision' ; \
	  $(SIM_RUN) -f $(SIM_DIR)/collision_fail/bench.f $(SIM_BENCH_TOP) --seed 1 \
	    +test=workload +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || status=$$? ; \
	  $(sim_expect_rejected)
