# ----------------------------------------------------------------------
# spare_trial.mk   laypnr rules of the partition's spare buffer trial
# ----------------------------------------------------------------------

TRIAL_DIR       := $(BUILD)/eco/chan_trial
TRIAL_BASE      := $(BUILD)/layout/adu_chan
TRIAL_EDIT      := eco/adu_chan_trial.tcl
TRIAL_FINAL     := eco/adu_chan_trial_final.tcl
TRIAL_THREADS   ?= 4
TRIAL_TECH_LEF  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# The edit script owns the routing layers of the change
TRIAL_ROUTE_LAYERS = $(shell sed -n 's/^set route_layers *//p' $(TRIAL_EDIT))

TRIAL_FLOW := flow/lib/design.tcl flow/adu_chan/setup.tcl constraints/adu_chan.sdc constraints/adu_common.sdc \
              $(BUILD)/cells/approved.txt tools/layout_hooks.tcl

.PHONY: eco-chan-trial

eco-chan-trial: $(TRIAL_DIR)/final.gds

# ----------------------------------------------------------------------
# Content-based rebuild
# ----------------------------------------------------------------------

define trial_inputs
$(TRIAL_DIR)/$(1).inputs: $(filter $(BUILD)/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of trial $(1) changed"; fi
endef

# One laypnr session named $(1) running script $(2) with extra environment $(3)
define trial_session
	@echo "spare trial $(1)"
	@LEVEL=adu_chan RESULTS_DIR=$(abspath $(TRIAL_DIR)) THREADS=$(TRIAL_THREADS) \
	  LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) NETLIST=$(abspath $(BUILD)/synth/adu_chan/synth.v) \
	  SDC_FILE=$(abspath constraints/adu_chan.sdc) APPROVED_CELLS=$(abspath $(BUILD)/cells/approved.txt) $(3) \
	  laypnr -exit -no_splash -log $(TRIAL_DIR)/$(1).log $(2) > /dev/null || \
	  { tail -n 20 $(TRIAL_DIR)/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------
# Edit, route and splice
# ----------------------------------------------------------------------

$(eval $(call trial_inputs,edit,$(TRIAL_BASE)/final.odb $(TRIAL_BASE)/final.spef $(TRIAL_FLOW) $(TRIAL_EDIT)))
$(TRIAL_DIR)/patched.def: $(TRIAL_DIR)/edit.inputs
	$(call trial_session,edit,$(TRIAL_EDIT),TRIAL_BASE_DB=$(abspath $(TRIAL_BASE)/final.odb) \
	  TRIAL_BASE_SPEF=$(abspath $(TRIAL_BASE)/final.spef) TRIAL_PATCHED_DEF=$(abspath $@) \
	  TRIAL_REPORT=$(abspath $(TRIAL_DIR)/spares.txt))

$(eval $(call trial_inputs,changed,$(TRIAL_BASE)/final.def $(TRIAL_DIR)/patched.def scripts/eco_route_def.py))
$(TRIAL_DIR)/nets.txt: $(TRIAL_DIR)/changed.inputs
	$(PYTHON) scripts/eco_route_def.py changed --start $(TRIAL_BASE)/final.def --def $(TRIAL_DIR)/patched.def --out $@

$(eval $(call trial_inputs,hold,$(TRIAL_DIR)/patched.def $(TRIAL_DIR)/nets.txt $(TRIAL_TECH_LEF) scripts/eco_route_def.py))
$(TRIAL_DIR)/scratch.def: $(TRIAL_DIR)/hold.inputs
	$(PYTHON) scripts/eco_route_def.py hold --def $(TRIAL_DIR)/patched.def --nets $(TRIAL_DIR)/nets.txt \
	  --lef $(TRIAL_TECH_LEF) --out $@

$(eval $(call trial_inputs,eco_route,$(TRIAL_DIR)/scratch.def $(TRIAL_FLOW) flow/adu_chan/route.tcl \
  flow/stages/eco_route.tcl $(TRIAL_EDIT)))
$(TRIAL_DIR)/routed.def: $(TRIAL_DIR)/eco_route.inputs
	$(call trial_session,eco_route,flow/stages/eco_route.tcl,ECO_ROUTE_DEF=$(abspath $(TRIAL_DIR)/scratch.def) \
	  ECO_ROUTE_OUT=$(abspath $@) ECO_ROUTE_LAYERS=$(TRIAL_ROUTE_LAYERS))

$(eval $(call trial_inputs,splice,$(TRIAL_DIR)/patched.def $(TRIAL_DIR)/routed.def $(TRIAL_DIR)/nets.txt \
  scripts/eco_route_def.py))
$(TRIAL_DIR)/spliced.def: $(TRIAL_DIR)/splice.inputs
	$(PYTHON) scripts/eco_route_def.py splice --def $(TRIAL_DIR)/patched.def --routed $(TRIAL_DIR)/routed.def \
	  --nets $(TRIAL_DIR)/nets.txt --out $@

# ----------------------------------------------------------------------
# Final database, extraction, timing and GDS
# ----------------------------------------------------------------------

$(eval $(call trial_inputs,final,$(TRIAL_DIR)/spliced.def $(TRIAL_FLOW) flow/lib/clock.tcl flow/adu_chan/clock.tcl \
  flow/adu_chan/route.tcl $(TRIAL_FINAL)))
$(TRIAL_DIR)/final.odb: $(TRIAL_DIR)/final.inputs
	$(call trial_session,final,$(TRIAL_FINAL),TRIAL_SPLICED_DEF=$(abspath $(TRIAL_DIR)/spliced.def))

$(TRIAL_DIR)/final.def $(TRIAL_DIR)/final.v $(TRIAL_DIR)/final.spef: $(TRIAL_DIR)/final.odb ;

$(eval $(call trial_inputs,gds,$(TRIAL_DIR)/final.def scripts/merge_gds.py))
$(TRIAL_DIR)/final.gds: $(TRIAL_DIR)/gds.inputs
	$(PYTHON) scripts/merge_gds.py --def $(TRIAL_DIR)/final.def --tech $(KIT_LAYOUT_TECH) --out $@ \
	  $(foreach lef,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(GDS_LEFS_adu_chan),--lef $(abspath $(lef))) \
	  $(foreach gds,$(KIT_CELL_GDS),--gds $(abspath $(gds))) \
	  --allow-empty '$(GDS_EMPTY_CELLS)'
