# ----------------------------------------------------------------------
# synth.mk   Approved cell list and gatesyn synthesis rules
# ----------------------------------------------------------------------

BUILD         ?= build
PYTHON        ?= python3
GATESYN       ?= gatesyn
SYNTH_THREADS ?= 4
CELLS_DIR     := $(BUILD)/cells
SYNTH_DIR     := $(BUILD)/synth
KIT_DIR       := $(FLOW_HOME)/platforms/asap7

# Top parameters of the partition, e.g. CHAN_PARAMS=W=2
CHAN_PARAMS   ?=
TOP_PARAMS    ?=

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

COMMON_RTL := rtl/adu_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
CHAN_RTL   := $(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv))
TOP_RTL    := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/chan/adu_chan.sv

CHAN_SDC   := constraints/adu_chan.sdc constraints/adu_common.sdc constraints/adu_period.sdc
TOP_SDC    := constraints/adu_top.sdc constraints/adu_common.sdc constraints/adu_period.sdc

KIT_LIBS   := $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*)
KIT_LEFS   := $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)

# A signature file changes only when the content of its inputs or the
# words of the rule change, so that a fresh checkout or a touched file
# does not start synthesis again.
define signature
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE cells synth synth-chan synth-top

# ----------------------------------------------------------------------
# Approved cell list
# ----------------------------------------------------------------------

cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/inputs.sha: FORCE
	$(call signature,scripts/approved_cells.py $(KIT_LIBS) $(KIT_LEFS),$(KIT_DIR))

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt &: $(CELLS_DIR)/inputs.sha
	$(PYTHON) scripts/approved_cells.py --out $(CELLS_DIR) | tee $(CELLS_DIR)/summary.txt

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synth: synth-chan synth-top
synth-chan: $(SYNTH_DIR)/adu_chan/synth.v
synth-top: $(SYNTH_DIR)/adu_top/synth.v

$(SYNTH_DIR)/adu_chan/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CHAN_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/adu_top/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) 'blackbox adu_chan' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/adu_chan/inputs.sha: $(SYNTH_DIR)/adu_chan/files.f FORCE
	$(call signature,$(CHAN_RTL) $(CHAN_SDC) tools/synth.tcl $(CELLS_DIR)/dont_use.txt $<,$(CHAN_PARAMS) ctl_clk $(CTL_PERIOD_PS) ps)

$(SYNTH_DIR)/adu_top/inputs.sha: $(SYNTH_DIR)/adu_top/files.f FORCE
	$(call signature,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(CELLS_DIR)/dont_use.txt $<,$(TOP_PARAMS) ctl_clk $(CTL_PERIOD_PS) ps)

$(SYNTH_DIR)/adu_chan/inputs.sha $(SYNTH_DIR)/adu_top/inputs.sha: $(CELLS_DIR)/dont_use.txt

# A netlist that fails its cell report is removed, so that make tries again.
$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $* $(@D) $(@D)/files.f \
	  $(CELLS_DIR)/dont_use.txt constraints/$*.sdc \
	  $(if $(filter adu_chan,$*),$(CHAN_PARAMS),$(TOP_PARAMS)) 2>&1 | tee $(@D)/synth.log \
	  || { rm -f $@; exit 1; }
	$(PYTHON) scripts/cell_report.py $@ --top $* --approved $(CELLS_DIR)/approved.txt \
	  $(if $(filter adu_top,$*),--block adu_chan) --report $(@D)/cell_report.txt \
	  || { rm -f $@; exit 1; }
