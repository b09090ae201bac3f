# ----------------------------------------------------------------------
# flat_timing.mk   Flat timing of the top with its partitions
# ----------------------------------------------------------------------

FLAT_DIR        := $(BUILD)/flat
FLAT_CORNERS    := slow fast
FLAT_SDC_func   ?= constraints/adu_top_func.sdc
FLAT_SDC_shift  ?= constraints/adu_top_shift.sdc
FLAT_CLOCKS     ?= propagated
FLAT_SKEW_LIMIT ?= 120
FLAT_THREADS    ?= 4

# The period that the sessions time ctl_clk at. It reaches the constraints
# alone, so that timing the layouts at another period rebuilds nothing.
FLAT_PERIOD_PS  ?= $(CTL_PERIOD_PS)

# The layout tool's timer from the tool rules, else OpenSTA
FLAT_RUN ?= $(or $(LAYOUT_RUN),sta -exit -no_splash)

# The last netlist and extracted parasitics that layout has written for a
# level, else an estimate of the parasitics from its placement
define flat_level
FLAT_NETLIST_$(1) ?= $$(firstword $$(wildcard $(BUILD)/layout/$(1)/final.v) $(BUILD)/layout/$(1)/placed.v)
FLAT_SPEF_$(1)    ?= $$(firstword $$(wildcard $(BUILD)/layout/$(1)/final.spef) $(FLAT_DIR)/$(1)/estimated.spef)
endef
$(eval $(call flat_level,adu_chan))
$(eval $(call flat_level,adu_top))

.PHONY: flat-timing flat-timing-1150 flat-timing-shift flat-selftest flat-shift-selftest

# ----------------------------------------------------------------------
# Parasitics from placement
# ----------------------------------------------------------------------

$(FLAT_DIR)/adu_chan/estimated.spef: $(BUILD)/layout/adu_chan/placed.def constraints/adu_chan.sdc \
    scripts/flat_parasitics.tcl
	@mkdir -p $(@D)
	FLAT_LEVEL=adu_chan FLAT_DEF=$< FLAT_SDC=constraints/adu_chan.sdc FLAT_SPEF=$@ \
	  $(FLAT_RUN) -threads $(FLAT_THREADS) scripts/flat_parasitics.tcl > $(@D)/estimate.log 2>&1

$(FLAT_DIR)/adu_top/estimated.spef: $(BUILD)/layout/adu_top/placed.def constraints/adu_top.sdc \
    scripts/flat_parasitics.tcl $(BUILD)/layout/adu_chan/adu_chan.lef $(BUILD)/layout/adu_chan/adu_chan_slow.lib
	@mkdir -p $(@D)
	FLAT_LEVEL=adu_top FLAT_DEF=$< FLAT_SDC=constraints/adu_top.sdc FLAT_SPEF=$@ \
	  FLAT_BLOCK_DIR=$(BUILD)/layout/adu_chan \
	  $(FLAT_RUN) -threads $(FLAT_THREADS) scripts/flat_parasitics.tcl > $(@D)/estimate.log 2>&1

# ----------------------------------------------------------------------
# Both corners of each mode
# ----------------------------------------------------------------------

# $(1) mode, $(2) corner, $(3) SDC, $(4) top SPEF, $(5) report folder
define flat_session
env CTL_PERIOD_PS=$(FLAT_PERIOD_PS) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
  FLAT_CHAN_NETLIST=$(FLAT_NETLIST_adu_chan) FLAT_TOP_NETLIST=$(FLAT_NETLIST_adu_top) \
  FLAT_CHAN_SPEF=$(FLAT_SPEF_adu_chan) FLAT_TOP_SPEF=$(4) FLAT_REPORT_DIR=$(5) \
  $(FLAT_RUN) -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(5)/$(1)_$(2).log 2>&1
endef

FLAT_INPUTS := $(FLAT_NETLIST_adu_chan) $(FLAT_NETLIST_adu_top) $(FLAT_SPEF_adu_chan) $(FLAT_SPEF_adu_top)

# Each corner runs in a session of its own, and both run even when the
# first fails, so that the summary shows both.
define flat_corners
@mkdir -p $(FLAT_DIR)
@status=0 ; \
for corner in $(FLAT_CORNERS); do \
  start=$$(date +%s) ; \
  code=0 ; \
  rm -f $(FLAT_DIR)/$(1)_$${corner}_summary.txt ; \
  $(call flat_session,$(1),$$corner,$(FLAT_SDC_$(1)),$(FLAT_SPEF_adu_top),$(FLAT_DIR)) || code=$$? ; \
  cat $(FLAT_DIR)/$(1)_$${corner}_summary.txt 2>/dev/null || tail -n 5 $(FLAT_DIR)/$(1)_$$corner.log ; \
  echo "flat timing $(1) $$corner: exit $$code after $$(( $$(date +%s) - start )) s" ; \
  [ $$code -eq 0 ] || status=1 ; \
done ; \
exit $$status
endef

flat-timing: $(FLAT_INPUTS)
	$(call flat_corners,func)

# The same layouts at 1,150 MHz, in a folder of their own
flat-timing-1150: $(FLAT_INPUTS)
	$(MAKE) --no-print-directory flat-timing FLAT_PERIOD_PS=869.5 FLAT_DIR=$(BUILD)/flat_1150

# Shift mode flat: the paths inside the partitions and across their edges
# at once. The top's sign-off times the partitions by their shift views in
# this mode; flat timing is not judged by sign-off, so it stays an own check.
flat-timing-shift: $(FLAT_INPUTS)
	$(call flat_corners,shift)

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Negative slack must give 1 and a parasitics file of another design 2
flat-selftest: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)/selftest
	bash scripts/expect_fail.sh 1 \
	  $(call flat_session,func,slow,tests/cases/flat/tight_clock.sdc,$(FLAT_SPEF_adu_top),$(FLAT_DIR)/selftest)
	grep 'setup slack.*FAIL' $(FLAT_DIR)/selftest/func_slow.log
	bash scripts/expect_fail.sh 2 \
	  $(call flat_session,func,slow,$(FLAT_SDC_func),tests/cases/flat/other_design.spef,$(FLAT_DIR)/selftest)
	grep 'ERROR' $(FLAT_DIR)/selftest/func_slow.log

# Scan data that arrives late must fail setup into a partition's scan flop
flat-shift-selftest: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)/selftest
	bash scripts/expect_fail.sh 1 \
	  $(call flat_session,shift,slow,tests/cases/flat/late_scan_in.sdc,$(FLAT_SPEF_adu_top),$(FLAT_DIR)/selftest)
	grep -A 1 'port setup slack, top mean.*FAIL' $(FLAT_DIR)/selftest/shift_slow.log | grep 'scan_in.* -> u_chan'
