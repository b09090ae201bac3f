# ----------------------------------------------------------------------
# scan.mk   Scan shift simulation of both levels with Poppy
# ----------------------------------------------------------------------

SCAN_DIR      := $(BUILD)/scan
SCAN_THREADS  ?= 4
SCAN_KIT_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS   := $(SCAN_DIR)/cells.v
SCAN_MACROS   := rtl/macro/fakeram_256x64.sv rtl/macro/fakeregfile_128x64.sv
SCAN_BENCH    := tests/scan/scan_tb.sv

# The routed netlists replace these once layout writes them
SCAN_NETLIST_adu_chan ?= $(BUILD)/layout/adu_chan/placed.v
SCAN_NETLIST_adu_top  ?= $(BUILD)/layout/adu_top/placed.v
SCAN_CHAINS_adu_chan  ?= $(BUILD)/layout/adu_chan/scan_chains.txt
SCAN_CHAINS_adu_top   ?= $(BUILD)/layout/adu_top/scan_chains.txt

# Zero-delay four-state run without the cells' timing checks
SCAN_SIM = poppy sim -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --top scan_tb

SCAN_CASES := links_swapped link_cut

.PHONY: scan-shift scan-shift-chan scan-shift-top scan-selftest

# ----------------------------------------------------------------------
# Cell models and chain tables
# ----------------------------------------------------------------------

$(SCAN_MODELS): tests/scan/cell_models.sh
	bash tests/scan/cell_models.sh $(SCAN_KIT_DIR) $@

$(SCAN_DIR)/adu_chan/chains.tbl: tests/scan/chain_table.py $(SCAN_CHAINS_adu_chan)
	$(PYTHON) tests/scan/chain_table.py --chan $(SCAN_CHAINS_adu_chan) --out $@

$(SCAN_DIR)/adu_top/chains.tbl: tests/scan/chain_table.py $(SCAN_CHAINS_adu_chan) $(SCAN_CHAINS_adu_top)
	$(PYTHON) tests/scan/chain_table.py --chan $(SCAN_CHAINS_adu_chan) --top $(SCAN_CHAINS_adu_top) --out $@

# ----------------------------------------------------------------------
# Shift through every chain
# ----------------------------------------------------------------------

# $(1) level, $(2) netlists, $(3) bench files, $(4) extra options, $(5) log
define scan_run
	@mkdir -p $(dir $(5))
	@start=$$(date +%s) ; status=0 ; \
	  $(SCAN_SIM) $(4) $(SCAN_MODELS) $(SCAN_MACROS) $(2) $(3) \
	  +chains=$(SCAN_DIR)/$(1)/chains.tbl > $(5) 2>&1 || status=$$? ; \
	  grep -E '^(scan shift|FAIL|ERROR)' $(5) || tail -n 5 $(5) ; \
	  echo "scan shift $(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(5)" ; \
	  exit $$status
endef

scan-shift: scan-shift-chan scan-shift-top

scan-shift-chan: $(SCAN_MODELS) $(SCAN_DIR)/adu_chan/chains.tbl $(SCAN_NETLIST_adu_chan)
	$(call scan_run,adu_chan,$(SCAN_NETLIST_adu_chan),tests/scan/scan_dut_chan.sv $(SCAN_BENCH),,$(SCAN_DIR)/adu_chan/shift.log)

# The top runs with its eight partitions as the partition's own netlist
scan-shift-top: $(SCAN_MODELS) $(SCAN_DIR)/adu_top/chains.tbl $(SCAN_NETLIST_adu_chan) $(SCAN_NETLIST_adu_top)
	$(call scan_run,adu_top,$(SCAN_NETLIST_adu_chan) $(SCAN_NETLIST_adu_top),tests/scan/scan_dut_top.sv $(SCAN_BENCH),+define+SCAN_TOP,$(SCAN_DIR)/adu_top/shift.log)

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Each case breaks a copy of the partition netlist, and the bench must
# reject it with its own failure lines, not with a build error.
scan-selftest: $(SCAN_MODELS) $(SCAN_DIR)/adu_chan/chains.tbl $(SCAN_NETLIST_adu_chan)
	@mkdir -p $(SCAN_DIR)/selftest
	@for case in $(SCAN_CASES); do \
	  netlist=$(SCAN_DIR)/selftest/$$case.v ; \
	  log=$(SCAN_DIR)/selftest/$$case.log ; \
	  $(PYTHON) tests/scan/break_chain.py --case tests/cases/scan/$$case.txt \
	    --netlist $(SCAN_NETLIST_adu_chan) --out $$netlist ; \
	  bash scripts/expect_fail.sh 1 $(SCAN_SIM) $(SCAN_MODELS) $(SCAN_MACROS) $$netlist \
	    tests/scan/scan_dut_chan.sv $(SCAN_BENCH) +chains=$(SCAN_DIR)/adu_chan/chains.tbl > $$log 2>&1 || \
	    { tail -n 5 $$log ; exit 1 ; } ; \
	  grep -E '^(FAIL|rejected)' $$log || { echo "$$case: no chain failure reported" ; exit 1 ; } ; \
	  rm $$netlist ; \
	done
