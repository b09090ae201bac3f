# ----------------------------------------------------------------------
# Makefile   Build, layout and sign-off of Selayar-ADU
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD       ?= build
THREADS     ?= 8
LEVELS      := adu_chan adu_top
PYTHON      ?= python3
KIT         := $(FLOW_HOME)/platforms/asap7

# The layouts are built at the 1,250 MHz grade's clock. Every session that
# reads the constraints takes the period of ctl_clk from here, in ps.
CTL_PERIOD_PS ?= 800

export BUILD THREADS CTL_PERIOD_PS

# ----------------------------------------------------------------------
# Tool-specific rules
# ----------------------------------------------------------------------

include $(wildcard tools/*.mk)
include scripts/flat_timing.mk

# ----------------------------------------------------------------------
# Approved cells and Vt on placed databases
# ----------------------------------------------------------------------

.PHONY: cell-report-synth cell-report-placed cell-report-routed

cell-report-synth: synth
	cat $(BUILD)/synth/adu_chan/cell_report.txt $(BUILD)/synth/adu_top/cell_report.txt

cell-report-placed: place cells
	$(PYTHON) scripts/cell_report.py $(BUILD)/layout/adu_chan/placed.def \
	  --approved $(BUILD)/cells/approved.txt --report $(BUILD)/layout/adu_chan/cell_report.txt
	$(PYTHON) scripts/cell_report.py $(BUILD)/layout/adu_top/placed.def \
	  --approved $(BUILD)/cells/approved.txt --block adu_chan --report $(BUILD)/layout/adu_top/cell_report.txt

cell-report-routed: route cells
	$(PYTHON) scripts/cell_report.py $(BUILD)/layout/adu_chan/final.def \
	  --approved $(BUILD)/cells/approved.txt --report $(BUILD)/layout/adu_chan/final_cell_report.txt
	$(PYTHON) scripts/cell_report.py $(BUILD)/layout/adu_top/final.def \
	  --approved $(BUILD)/cells/approved.txt --block adu_chan --report $(BUILD)/layout/adu_top/final_cell_report.txt

# ----------------------------------------------------------------------
# The project's own checks, each on an input that it must reject
# ----------------------------------------------------------------------

.PHONY: check-selftest

check-selftest: cells
	bash scripts/expect_fail.sh 2 $(PYTHON) scripts/approved_cells.py \
	  --lib tests/cases/cells/stack_named_wrong.lib --out $(BUILD)/selftest/stack
	bash scripts/expect_fail.sh 2 $(PYTHON) scripts/approved_cells.py \
	  --lib tests/cases/cells/unclosed_cell.lib --out $(BUILD)/selftest/unclosed
	bash scripts/expect_fail.sh 1 $(PYTHON) scripts/cell_report.py tests/cases/cells/outside_list.v \
	  --approved $(BUILD)/cells/approved.txt
	bash scripts/expect_fail.sh 1 $(PYTHON) scripts/cell_report.py tests/cases/cells/slvt_logic_over_cap.def \
	  --approved $(BUILD)/cells/approved.txt
	CHECK_LEVEL=adu_chan CHECK_DEF=tests/cases/floorplan_bad/adu_chan.def \
	  bash scripts/expect_fail.sh 1 openroad -exit -no_splash scripts/check_floorplan.tcl
	bash scripts/expect_fail.sh 1 $(PYTHON) scripts/check_flow_results.py adu_chan \
	  --dir tests/cases/flow_results
	bash scripts/expect_fail.sh 1 $(PYTHON) scripts/check_flow_results.py adu_chan \
	  --dir tests/cases/flow_results_overflow
	SOURCES_DEF=tests/cases/layout/grid_without_vss.def SOURCES_OUT=$(BUILD)/selftest/sources.toml \
	  bash scripts/expect_fail.sh 1 openroad -exit -no_splash scripts/bump_sources.tcl
	bash scripts/expect_fail.sh 1 $(PYTHON) scripts/merge_gds.py \
	  --def tests/cases/layout/macro_without_gds.def --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef --lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds --out $(BUILD)/selftest/macro_without_gds.gds

# ----------------------------------------------------------------------
# Floorplan and scan targets on the routed databases
# ----------------------------------------------------------------------

.PHONY: check-floorplan-routed
check-floorplan-routed: route
	CHECK_LEVEL=adu_chan CHECK_DEF=$(BUILD)/layout/adu_chan/final.def \
	  openroad -exit -no_splash scripts/check_floorplan.tcl
	CHECK_LEVEL=adu_top CHECK_DEF=$(BUILD)/layout/adu_top/final.def \
	  CHECK_LEFS=$(BUILD)/layout/adu_chan/adu_chan.lef \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# ----------------------------------------------------------------------
# Spare cells on the routed databases
# ----------------------------------------------------------------------

SPARES_DIR  := $(BUILD)/spares
SPARES_LEFS := $(addprefix --lef $(KIT)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef fakeram_256x64.lef)

.PHONY: check-spares check-spares-fail-case
check-spares: route
	mkdir -p $(SPARES_DIR)
	$(PYTHON) scripts/check_spares.py adu_chan $(BUILD)/layout/adu_chan/final.def $(SPARES_LEFS) \
	  --report $(SPARES_DIR)/adu_chan.txt
	$(PYTHON) scripts/check_spares.py adu_top $(BUILD)/layout/adu_top/eco.def $(SPARES_LEFS) \
	  --lef $(BUILD)/layout/adu_chan/adu_chan.lef --report $(SPARES_DIR)/adu_top_base.txt
	$(PYTHON) scripts/check_spares.py adu_top $(BUILD)/layout/adu_top/final.def $(SPARES_LEFS) \
	  --lef $(BUILD)/layout/adu_chan/adu_chan.lef --eco --report $(SPARES_DIR)/adu_top.txt

# The partition's routed DEF with one group short of a member, and with a
# gate input taken off its tie net
check-spares-fail-case: route
	mkdir -p $(SPARES_DIR)
	set -e; for case in member_removed input_floating; do \
	  log=$(SPARES_DIR)/$$case.log ; \
	  sed -f tests/cases/spares/$$case.sed $(BUILD)/layout/adu_chan/final.def > $(SPARES_DIR)/$$case.def ; \
	  if cmp -s $(BUILD)/layout/adu_chan/final.def $(SPARES_DIR)/$$case.def ; then \
	    echo "$$case: the DEF holds no instance that the case changes" ; exit 1 ; fi ; \
	  bash scripts/expect_fail.sh 1 $(PYTHON) scripts/check_spares.py adu_chan $(SPARES_DIR)/$$case.def \
	    $(SPARES_LEFS) > $$log 2>&1 || { tail -n 5 $$log ; exit 1 ; } ; \
	  tail -n 1 $$log ; \
	done
	grep 'FAIL group spare_core_00: missing xor2_0' $(SPARES_DIR)/member_removed.log
	grep 'FAIL spare_core_00_nand2_0: input B floating, not on spare_core_00_tie_hi' \
	  $(SPARES_DIR)/input_floating.log

# ----------------------------------------------------------------------
# Flow results: slack, hold and router violations of each routed level
# ----------------------------------------------------------------------

.PHONY: check-flow

check-flow: route
	$(PYTHON) scripts/check_flow_results.py adu_chan --dir $(BUILD)/layout/adu_chan
	$(PYTHON) scripts/check_flow_results.py adu_top --dir $(BUILD)/layout/adu_top --route-stage spare_eco

# ----------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------

.PHONY: model model-fail-case
model:
	bash model/run.sh

# A barrier that ignores the phase must show the stale go
model-fail-case:
	mkdir -p $(BUILD)/model/seeded
	sed -f tests/cases/model/plain_barrier.sed model/adu_msg.m > $(BUILD)/model/seeded/adu_msg_plain_barrier.m
	! cmp -s model/adu_msg.m $(BUILD)/model/seeded/adu_msg_plain_barrier.m
	bash scripts/expect_fail.sh 1 bash model/run.sh $(BUILD)/model/seeded/adu_msg_plain_barrier.m

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

.PHONY: lock signoff-quick signoff-early signoff

lock:
	signoff lock

signoff-quick:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench ; \
	done

signoff-early: place
	signoff run signoff/adu_chan_1250.toml --early $(BUILD)/layout/adu_chan/placed.def
	signoff run signoff/adu_top_1250.toml  --early $(BUILD)/layout/adu_top/placed.def

# Both levels to GDS at the grade's clock, the whole sign-off of each under
# the grade's configuration and under 1,150 MHz, the partition's first
# since the tops' runs read its verdict, then the project's own checks on
# the routed results. Every part runs, and any failure fails the target.
SIGNOFF_CONFIGS := adu_chan_1250 adu_chan adu_top_1250 adu_top

# Every build result that the configurations name (netlists, layouts,
# GDS, the partition's views) is made before the first run, whichever
# stage builds it; the partition's report is made by the runs' order.
SIGNOFF_CONFIG_FILES ?= $(foreach config,$(SIGNOFF_CONFIGS),signoff/$(config).toml)
SIGNOFF_INPUTS := $(shell $(PYTHON) scripts/signoff_inputs.py --build $(BUILD) $(SIGNOFF_CONFIG_FILES))
ifneq ($(.SHELLSTATUS),0)
$(error the build results that the sign-off configurations name could not be listed)
endif

.PHONY: signoff-inputs signoff-inputs-fail-case
signoff-inputs: $(SIGNOFF_INPUTS)

# A configuration that includes a missing file, and one that names a
# build result that no rule makes
signoff-inputs-fail-case:
	bash scripts/expect_fail.sh 1 $(PYTHON) scripts/signoff_inputs.py \
	  tests/cases/signoff_inputs/missing_include.toml
	bash scripts/expect_fail.sh 2 $(MAKE) -n signoff-inputs \
	  SIGNOFF_CONFIG_FILES=tests/cases/signoff_inputs/no_rule.toml

signoff: signoff-inputs route gds abstracts
	rm -f $(BUILD)/signoff.failed
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(THREADS) || touch $(BUILD)/signoff.failed ; \
	done
	$(MAKE) -k own-checks || touch $(BUILD)/signoff.failed
	test ! -e $(BUILD)/signoff.failed

.PHONY: own-checks
own-checks: cell-report-synth cell-report-routed check-flow check-floorplan-routed check-spares flat-timing \
    flat-timing-1150 flat-timing-shift sim-xcheck sim-xcheck-netlist sim-xcheck-routed sdc-check
	$(MAKE) scan-shift SCAN_NETLIST_adu_chan=$(BUILD)/layout/adu_chan/final.v \
	  SCAN_NETLIST_adu_top=$(BUILD)/layout/adu_top/final.v

# ----------------------------------------------------------------------
# Pictures for the run records
# ----------------------------------------------------------------------

# The layout pictures in runs/img are the build's pictures, reduced in
# size and to 32 colours so that they can be committed.
.PHONY: run-images
run-images: layout-images
	set -e; for level in adu_chan adu_top; do \
	  case $$level in adu_chan) size=x840 ;; *) size=1408x ;; esac; \
	  convert $(BUILD)/layout/$$level/placed.png -resize $$size -colors 32 -strip runs/img/$${level}_placed.png; \
	  convert $(BUILD)/layout/$$level/final.png -resize $$size -colors 32 -strip runs/img/$${level}_routed.png; \
	done

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_checks.sh

.PHONY: help
help:
	@echo "make cells      approved cell list from the installed libraries"
	@echo "make synth      synthesis of both levels"
	@echo "make place      floorplan, scan and placement of both levels"
	@echo "make route      clock trees, routing and fill of both levels"
	@echo "make views      hand-off views of both levels in build/views"
	@echo "make model      protocol models"
	@echo "make ci         the checks that CI runs"
	@echo "make signoff    every level to GDS and the whole sign-off"
