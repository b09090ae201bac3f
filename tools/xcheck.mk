# ----------------------------------------------------------------------
# xcheck.mk   Poppy X check of the synthesized and routed netlists
# ----------------------------------------------------------------------

XCHECK_DIR      := $(BUILD)/xcheck
XCHECK_FAIL_DIR := $(BUILD)/xcheck_fail
XCHECK_BENCH    := tests/xcheck_netlist_tb.sv
XCHECK_FAULT    := tests/cases/xcheck/ahb_reset_from_state.patch
XCHECK_CONFIG   := signoff/adu_top.toml
XCHECK_LOG      ?= $(XCHECK_DIR)/netlist.log

XCHECK_NETLIST_adu_chan ?= $(BUILD)/synth/adu_chan/synth.v
XCHECK_NETLIST_adu_top  ?= $(BUILD)/synth/adu_top/synth.v

# Macro models of the sign-off configuration, with the files it includes
xcheck_macros_expression := " ".join(name for macro in load_config(sys.argv[1]).get("macro", []) for name in macro.get("model", []))
XCHECK_MACROS := $(shell $(PYTHON) -c 'import sys; sys.path.insert(0, "tools"); from sim_files import load_config; print($(xcheck_macros_expression))' $(XCHECK_CONFIG))

# Zero-delay run from unknown register states. The cell models are the
# scan run's, in every Vt flavour and with 10 ps on flop outputs, so that
# gated clocks do not race their data.
XCHECK_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --top xcheck_netlist_tb --seed 1 $(SCAN_MODELS) $(XCHECK_MACROS)

.PHONY: sim-xcheck-netlist sim-xcheck-routed sim-xcheck-netlist-fail-case

# ----------------------------------------------------------------------
# Netlist runs
# ----------------------------------------------------------------------

# The netlists are read as they stand and are not prerequisites, because
# the synthesis and layout rules would otherwise rebuild them. A missing
# netlist fails the run.
xcheck_inputs = \
  for netlist in $(1) ; do \
    [ -f $$netlist ] || { echo "$@: no netlist $$netlist" ; exit 1 ; } ; \
  done

sim-xcheck-netlist: $(SCAN_MODELS) $(XCHECK_BENCH)
	@mkdir -p $(dir $(XCHECK_LOG))
	@$(call xcheck_inputs,$(XCHECK_NETLIST_adu_chan) $(XCHECK_NETLIST_adu_top))
	@start=$$(date +%s) ; status=0 ; log=$(XCHECK_LOG) ; \
	  $(XCHECK_SIM) $(XCHECK_NETLIST_adu_chan) $(XCHECK_NETLIST_adu_top) $(XCHECK_BENCH) > $$log 2>&1 || status=$$? ; \
	  grep -m 14 -E 'xcheck: |BENCH' $$log || tail -n 5 $$log ; \
	  echo "$@: exit $$status after $$(( $$(date +%s) - start )) s, log $$log" ; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log

sim-xcheck-routed:
	@$(MAKE) --no-print-directory sim-xcheck-netlist XCHECK_LOG=$(XCHECK_DIR)/routed.log \
	  XCHECK_NETLIST_adu_chan=$(BUILD)/layout/adu_chan/final.v \
	  XCHECK_NETLIST_adu_top=$(BUILD)/layout/adu_top/final.v

# ----------------------------------------------------------------------
# Slave whose reset reads its own state
# ----------------------------------------------------------------------

# The top is synthesized again with the faulty slave in its own folder,
# and must fail the check with the same partition netlist.
XCHECK_FAIL_AHB := $(XCHECK_FAIL_DIR)/rtl/top/adu_ahb.sv
XCHECK_FAIL_RTL := $(patsubst rtl/top/adu_ahb.sv,$(XCHECK_FAIL_AHB),$(TOP_RTL))
XCHECK_FAIL_TOP := $(XCHECK_FAIL_DIR)/adu_top

# The copy goes through standard output, because patch will not write
# below the symbolic link that the build folder may be.
$(XCHECK_FAIL_AHB): rtl/top/adu_ahb.sv $(XCHECK_FAULT)
	@mkdir -p $(@D)
	@patch -s -r - -o - $< $(XCHECK_FAULT) > $@.new
	@! cmp -s $< $@.new
	@mv $@.new $@

$(XCHECK_FAIL_TOP)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(XCHECK_FAIL_RTL) 'blackbox adu_chan' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(XCHECK_FAIL_TOP)/inputs.sha: $(XCHECK_FAIL_TOP)/files.f $(XCHECK_FAIL_AHB) FORCE
	$(call signature,$(XCHECK_FAIL_RTL) $(TOP_SDC) tools/synth.tcl $(CELLS_DIR)/dont_use.txt $<,$(TOP_PARAMS) ctl_clk $(CTL_PERIOD_PS) ps)

# No equivalence reference is written, because nothing proves this netlist
$(XCHECK_FAIL_TOP)/synth.v: $(XCHECK_FAIL_TOP)/inputs.sha
	@start=$$(date +%s) ; \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_REFERENCE=0 $(GATESYN) tools/synth.tcl adu_top $(@D) $(@D)/files.f \
	    $(CELLS_DIR)/dont_use.txt constraints/adu_top.sdc $(TOP_PARAMS) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log ; rm -f $@ ; exit 1 ; } ; \
	  echo "$@: synthesized in $$(( $$(date +%s) - start )) s"

sim-xcheck-netlist-fail-case: $(SCAN_MODELS) $(XCHECK_BENCH) $(XCHECK_FAIL_TOP)/synth.v
	@$(call xcheck_inputs,$(XCHECK_NETLIST_adu_chan))
	@start=$$(date +%s) ; log=$(XCHECK_FAIL_DIR)/xcheck.log ; status=0 ; pattern='xcheck: unknown' ; \
	  $(XCHECK_SIM) $(XCHECK_NETLIST_adu_chan) $(XCHECK_FAIL_TOP)/synth.v $(XCHECK_BENCH) > $$log 2>&1 || status=$$? ; \
	  echo "$@: exit $$status after $$(( $$(date +%s) - start )) s" ; \
	  $(sim_expect_rejected)
