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

.PHONY: FORCE cells synth synth-chan synth-top synth-top-base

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

synth: synth-chan synth-top synth-top-base
synth-chan: $(SYNTH_DIR)/adu_chan/synth.v
synth-top: $(SYNTH_DIR)/adu_top/synth.v
synth-top-base: $(SYNTH_DIR)/adu_top_base/synth.v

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

# ----------------------------------------------------------------------
# Base of the top's layout
# ----------------------------------------------------------------------

# The top is laid out from rtl/ with eco/base.patch applied to the slave,
# and takes the slave's change on its spare cells in the layout's
# spare_eco stage. This netlist feeds the layout only; equivalence,
# sign-off and the X checks read the netlist of rtl/ above.
TOP_BASE_DIR   := $(SYNTH_DIR)/adu_top_base
TOP_BASE_PATCH := eco/base.patch
TOP_BASE_AHB   := $(TOP_BASE_DIR)/rtl/top/adu_ahb.sv
TOP_BASE_RTL   := $(patsubst rtl/top/adu_ahb.sv,$(TOP_BASE_AHB),$(TOP_RTL))

# The copy goes through standard output, because patch will not write
# below the symbolic link that the build folder may be.
$(TOP_BASE_AHB): rtl/top/adu_ahb.sv $(TOP_BASE_PATCH)
	@mkdir -p $(@D)
	@patch -s -r - -o - $< $(TOP_BASE_PATCH) > $@.new
	@! cmp -s $< $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BASE_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_BASE_RTL) 'blackbox adu_chan' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BASE_DIR)/inputs.sha: $(TOP_BASE_DIR)/files.f $(TOP_BASE_AHB) $(CELLS_DIR)/dont_use.txt FORCE
	$(call signature,$(TOP_BASE_RTL) $(TOP_SDC) tools/synth.tcl $(CELLS_DIR)/dont_use.txt $<,$(TOP_PARAMS) ctl_clk $(CTL_PERIOD_PS) ps)

$(TOP_BASE_DIR)/synth.v: $(TOP_BASE_DIR)/inputs.sha
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_REFERENCE=0 $(GATESYN) tools/synth.tcl adu_top $(@D) $(@D)/files.f \
	  $(CELLS_DIR)/dont_use.txt constraints/adu_top.sdc $(TOP_PARAMS) 2>&1 | tee $(@D)/synth.log \
	  || { rm -f $@; exit 1; }
	$(PYTHON) scripts/cell_report.py $@ --top adu_top --approved $(CELLS_DIR)/approved.txt \
	  --block adu_chan --report $(@D)/cell_report.txt \
	  || { rm -f $@; exit 1; }
