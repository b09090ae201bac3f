# ----------------------------------------------------------------------
# layout.mk   Layout stages of both levels with laypnr
# ----------------------------------------------------------------------

LAYOUT_DIR      := $(BUILD)/layout
LAYOUT_LEVELS   ?= adu_chan adu_top
LAYOUT_HOOKS    := $(CURDIR)/tools/layout_hooks.tcl
LAYOUT_RUN       = laypnr -exit -no_splash
APPROVED_CELLS  ?= $(BUILD)/cells/approved.txt
OPENROAD_RUN     = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

NETLIST_adu_chan ?= $(BUILD)/synth/adu_chan/synth.v
# The top is laid out from its base netlist and takes the change of
# eco/base.patch back on its spare cells in the spare_eco stage.
NETLIST_adu_top  ?= $(BUILD)/synth/adu_top_base/synth.v
# The flow's own constraints leave scan_en and scan_mode free, so that
# shift paths get hold repair; the mode files are for sign-off.
SDC_adu_chan     ?= constraints/adu_chan.sdc
SDC_adu_top      ?= constraints/adu_top.sdc
SDC_SHARED       ?= constraints/adu_common.sdc constraints/adu_period.sdc

# A Tcl file of setting changes for trial runs, sourced after setup.tcl
LAYOUT_SETTINGS_adu_chan ?=
LAYOUT_SETTINGS_adu_top  ?=
# A Tcl file of ECO target changes for trial runs, sourced after eco.tcl
ECO_SETTINGS_adu_chan    ?=
ECO_SETTINGS_adu_top     ?=

FLOW_LIB := flow/lib/design.tcl flow/lib/macros.tcl flow/lib/pins.tcl \
            flow/lib/grid.tcl flow/lib/scan.tcl flow/lib/clock.tcl flow/lib/vt.tcl

.PHONY: floorplan place route abstracts layout-images check-floorplan FORCE

# ----------------------------------------------------------------------
# Content-based rebuild
# ----------------------------------------------------------------------

# A stage's .inputs file lists the sums of everything it reads, and the
# period of ctl_clk that the constraints take, and is rewritten only when
# one of them changes, so a stage reruns only then.
define stage_inputs
$(LAYOUT_DIR)/$(1)/$(2).inputs: $(filter $(BUILD)/%,$(3)) FORCE
	@mkdir -p $$(@D)
	@{ echo "ctl_clk $(CTL_PERIOD_PS) ps"; md5sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) $(2) changed"; fi
endef

# One laypnr session of level $(1), named $(2), running stage script $(3)
# with extra environment $(4), which records its run time
define layout_session
	@echo "layout $(1) $(2)"
	@start=$$(date +%s) && \
	  LEVEL=$(1) RESULTS_DIR=$(abspath $(LAYOUT_DIR)/$(1)) \
	  THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  NETLIST=$(abspath $(NETLIST_$(1))) SDC_FILE=$(abspath $(SDC_$(1))) \
	  APPROVED_CELLS=$(abspath $(APPROVED_CELLS)) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS_$(1)) $(4) \
	  $(LAYOUT_RUN) -log $(LAYOUT_DIR)/$(1)/$(2).log flow/stages/$(3).tcl > /dev/null || \
	  { tail -n 20 $(LAYOUT_DIR)/$(1)/$(2).log; exit 1; } ; \
	  echo "runtime_s $$(( $$(date +%s) - start ))" > $(LAYOUT_DIR)/$(1)/$(2).runtime
endef

define stage_run
$(LAYOUT_DIR)/$(1)/$(2).odb: $(LAYOUT_DIR)/$(1)/$(2).inputs
	$$(call layout_session,$(1),$(2),$(3),$(4))
endef

# ----------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------

# The stage that the final one reads: the top takes a functional change
# on its spare cells after the timing ECO.
FINAL_FROM_adu_chan := eco
FINAL_FROM_adu_top  := spare_eco

define spare_eco_stage
$(call stage_inputs,$(1),spare_eco,$(LAYOUT_DIR)/$(1)/eco.odb $(SDC_$(1)) $(SDC_SHARED) $(APPROVED_CELLS) $(BLOCK_VIEWS_$(1)) \
  $(FLOW_LIB) $(LAYOUT_HOOKS) flow/stages/spare_eco.tcl flow/$(1)/setup.tcl $(LAYOUT_SETTINGS_$(1)) \
  flow/$(1)/clock.tcl flow/$(1)/route.tcl flow/$(1)/spare_eco.tcl)
$(call stage_run,$(1),spare_eco,spare_eco)
endef

define level_stages
$(call stage_inputs,$(1),floorplan,$(NETLIST_$(1)) $(SDC_$(1)) $(SDC_SHARED) $(APPROVED_CELLS) $(FLOW_LIB) \
  $(LAYOUT_HOOKS) flow/stages/floorplan.tcl flow/$(1)/setup.tcl $(LAYOUT_SETTINGS_$(1)) flow/$(1)/floorplan.tcl $(BLOCK_VIEWS_$(1)))
$(call stage_run,$(1),floorplan,floorplan)

$(call stage_inputs,$(1),scan_swap,$(LAYOUT_DIR)/$(1)/floorplan.odb $(SDC_$(1)) $(SDC_SHARED) $(APPROVED_CELLS) $(BLOCK_VIEWS_$(1)) \
  $(FLOW_LIB) $(LAYOUT_HOOKS) flow/stages/scan_swap.tcl flow/$(1)/setup.tcl $(LAYOUT_SETTINGS_$(1)))
$(call stage_run,$(1),scan_swap,scan_swap)

$(call stage_inputs,$(1),global_place,$(LAYOUT_DIR)/$(1)/scan_swap.odb $(SDC_$(1)) $(SDC_SHARED) $(APPROVED_CELLS) $(BLOCK_VIEWS_$(1)) \
  $(FLOW_LIB) $(LAYOUT_HOOKS) flow/stages/global_place.tcl flow/$(1)/setup.tcl $(LAYOUT_SETTINGS_$(1)) flow/$(1)/place.tcl)
$(call stage_run,$(1),global_place,global_place)

$(call stage_inputs,$(1),spares,$(LAYOUT_DIR)/$(1)/global_place.odb $(SDC_$(1)) $(SDC_SHARED) $(APPROVED_CELLS) $(BLOCK_VIEWS_$(1)) \
  $(FLOW_LIB) $(LAYOUT_HOOKS) flow/lib/spares.tcl flow/stages/spares.tcl flow/$(1)/setup.tcl $(LAYOUT_SETTINGS_$(1)) \
  flow/$(1)/spares.tcl)
$(call stage_run,$(1),spares,spares)

$(call stage_inputs,$(1),stitched,$(LAYOUT_DIR)/$(1)/spares.odb $(SDC_$(1)) $(SDC_SHARED) $(APPROVED_CELLS) $(BLOCK_VIEWS_$(1)) \
  $(FLOW_LIB) $(LAYOUT_HOOKS) flow/stages/scan_stitch.tcl flow/$(1)/setup.tcl $(LAYOUT_SETTINGS_$(1)))
$(call stage_run,$(1),stitched,scan_stitch)

$(call stage_inputs,$(1),placed,$(LAYOUT_DIR)/$(1)/stitched.odb $(SDC_$(1)) $(SDC_SHARED) $(APPROVED_CELLS) $(BLOCK_VIEWS_$(1)) \
  $(FLOW_LIB) $(LAYOUT_HOOKS) flow/lib/spares.tcl flow/stages/place.tcl flow/$(1)/setup.tcl $(LAYOUT_SETTINGS_$(1)) \
  flow/$(1)/place.tcl)
$(call stage_run,$(1),placed,place)

$(call stage_inputs,$(1),clock_tree,$(LAYOUT_DIR)/$(1)/placed.odb $(SDC_$(1)) $(SDC_SHARED) $(APPROVED_CELLS) $(BLOCK_VIEWS_$(1)) \
  $(FLOW_LIB) $(LAYOUT_HOOKS) flow/stages/clock_tree.tcl flow/$(1)/setup.tcl $(LAYOUT_SETTINGS_$(1)) flow/$(1)/clock.tcl)
$(call stage_run,$(1),clock_tree,clock_tree)

$(call stage_inputs,$(1),global_route,$(LAYOUT_DIR)/$(1)/clock_tree.odb $(SDC_$(1)) $(SDC_SHARED) $(APPROVED_CELLS) $(BLOCK_VIEWS_$(1)) \
  $(FLOW_LIB) $(LAYOUT_HOOKS) flow/stages/global_route.tcl flow/$(1)/setup.tcl $(LAYOUT_SETTINGS_$(1)) \
  flow/$(1)/clock.tcl flow/$(1)/route.tcl)
$(call stage_run,$(1),global_route,global_route)

$(call stage_inputs,$(1),routed,$(LAYOUT_DIR)/$(1)/global_route.odb $(SDC_$(1)) $(SDC_SHARED) $(APPROVED_CELLS) $(BLOCK_VIEWS_$(1)) \
  $(FLOW_LIB) $(LAYOUT_HOOKS) flow/stages/detailed_route.tcl flow/$(1)/setup.tcl $(LAYOUT_SETTINGS_$(1)) \
  flow/$(1)/clock.tcl flow/$(1)/route.tcl)
$(call stage_run,$(1),routed,detailed_route)

$(call stage_inputs,$(1),eco,$(LAYOUT_DIR)/$(1)/routed.odb $(SDC_$(1)) $(SDC_SHARED) $(APPROVED_CELLS) $(BLOCK_VIEWS_$(1)) \
  $(FLOW_LIB) $(LAYOUT_HOOKS) flow/stages/eco.tcl flow/$(1)/setup.tcl $(LAYOUT_SETTINGS_$(1)) \
  flow/$(1)/clock.tcl flow/$(1)/route.tcl flow/$(1)/eco.tcl $(ECO_SETTINGS_$(1)))
$(call stage_run,$(1),eco,eco,ECO_SETTINGS=$(ECO_SETTINGS_$(1)))

$(call stage_inputs,$(1),final,$(LAYOUT_DIR)/$(1)/$(FINAL_FROM_$(1)).odb $(SDC_$(1)) $(SDC_SHARED) $(APPROVED_CELLS) \
  $(BLOCK_VIEWS_$(1)) $(FLOW_LIB) $(LAYOUT_HOOKS) flow/stages/final.tcl flow/$(1)/setup.tcl $(LAYOUT_SETTINGS_$(1)) \
  flow/$(1)/clock.tcl flow/$(1)/route.tcl)
$(call stage_run,$(1),final,final,FINAL_FROM=$(FINAL_FROM_$(1)))

$(if $(filter spare_eco,$(FINAL_FROM_$(1))),$(call spare_eco_stage,$(1)))

$(LAYOUT_DIR)/$(1)/%.def: $(LAYOUT_DIR)/$(1)/%.odb ;
$(LAYOUT_DIR)/$(1)/placed.v: $(LAYOUT_DIR)/$(1)/placed.odb ;
$(LAYOUT_DIR)/$(1)/final.v $(LAYOUT_DIR)/$(1)/final.spef: $(LAYOUT_DIR)/$(1)/final.odb ;

$(LAYOUT_DIR)/$(1)/%.png: $(LAYOUT_DIR)/$(1)/%.def scripts/layout_image.tcl
	IMAGE_DEF=$$< IMAGE_PNG=$$@ IMAGE_LEFS="$(filter %.lef,$(BLOCK_VIEWS_$(1)))" \
	  IMAGE_SUPPLY=$$(if $$(filter floorplan,$$*),1,0) \
	  $(OPENROAD_RUN) -log $$(@:.png=.image.log) scripts/layout_image.tcl > /dev/null
endef

# ----------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------

CHAN_DIR := $(LAYOUT_DIR)/adu_chan
BLOCK_VIEWS_adu_top := $(CHAN_DIR)/adu_chan.lef $(CHAN_DIR)/adu_chan_slow.lib $(CHAN_DIR)/adu_chan_fast.lib

MODEL_CORNERS := slow typical fast
MODEL_MODES   := func shift

# The top's flow and sign-off read <level>_<corner>.lib, one file for both
# of their modes, so that name holds the func model. The shift models carry
# the mode in their name.
model_name = $(1)$(if $(filter func,$(2)),,_$(2))_$(3)

# One session for each mode and corner, from the mode's constraints
model_env = MODEL_MODE=$(2) MODEL_CORNER=$(3) MODEL_NAME=$(call model_name,$(1),$(2),$(3)) \
  SDC_FILE=$(abspath constraints/$(1)_$(2).sdc)

# The views are written from the routed partition, so that the top sees
# its clock insertion delay and the wires of its port paths.
$(eval $(call stage_inputs,adu_chan,abstract,$(CHAN_DIR)/final.odb $(FLOW_LIB) $(LAYOUT_HOOKS) \
  flow/stages/abstract.tcl flow/adu_chan/setup.tcl $(LAYOUT_SETTINGS_adu_chan)))
$(CHAN_DIR)/adu_chan.lef: $(CHAN_DIR)/abstract.inputs
	$(call layout_session,adu_chan,abstract,abstract)

define chan_model
$(call stage_inputs,adu_chan,model_$(1)_$(2),$(CHAN_DIR)/final.odb $(CHAN_DIR)/final.spef \
  constraints/adu_chan_$(1).sdc $(SDC_adu_chan) $(SDC_SHARED) $(APPROVED_CELLS) $(FLOW_LIB) $(LAYOUT_HOOKS) \
  flow/stages/timing_model.tcl flow/adu_chan/setup.tcl $(LAYOUT_SETTINGS_adu_chan))

$(CHAN_DIR)/$(call model_name,adu_chan,$(1),$(2)).lib: $(CHAN_DIR)/model_$(1)_$(2).inputs
	$$(call layout_session,adu_chan,model_$(1)_$(2),timing_model,$(call model_env,adu_chan,$(1),$(2)))
endef

$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call chan_model,$(mode),$(corner)))))

CHAN_VIEWS := $(CHAN_DIR)/adu_chan.lef \
  $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(CHAN_DIR)/$(call model_name,adu_chan,$(mode),$(corner)).lib))

abstracts: $(CHAN_VIEWS)

# ----------------------------------------------------------------------
# Top views for the chip
# ----------------------------------------------------------------------

TOP_DIR   := $(LAYOUT_DIR)/adu_top
TOP_VIEWS := $(TOP_DIR)/adu_top.lef \
  $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(TOP_DIR)/$(call model_name,adu_top,$(mode),$(corner)).lib))

$(eval $(call stage_inputs,adu_top,abstract,$(TOP_DIR)/final.odb $(BLOCK_VIEWS_adu_top) $(FLOW_LIB) \
  $(LAYOUT_HOOKS) flow/stages/abstract.tcl flow/adu_top/setup.tcl $(LAYOUT_SETTINGS_adu_top)))
$(TOP_DIR)/adu_top.lef: $(TOP_DIR)/abstract.inputs
	$(call layout_session,adu_top,abstract,abstract)

# Each model times the partitions by their own model of the same mode and corner
define top_model
$(call stage_inputs,adu_top,model_$(1)_$(2),$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(CHAN_DIR)/adu_chan.lef \
  $(CHAN_DIR)/$(call model_name,adu_chan,$(1),$(2)).lib constraints/adu_top_$(1).sdc $(SDC_adu_top) $(SDC_SHARED) \
  $(APPROVED_CELLS) $(FLOW_LIB) $(LAYOUT_HOOKS) flow/stages/timing_model.tcl flow/adu_top/setup.tcl \
  $(LAYOUT_SETTINGS_adu_top))

$(TOP_DIR)/$(call model_name,adu_top,$(1),$(2)).lib: $(TOP_DIR)/model_$(1)_$(2).inputs
	$$(call layout_session,adu_top,model_$(1)_$(2),timing_model,$(call top_model_env,$(1),$(2)))
endef

top_model_env = $(call model_env,adu_top,$(1),$(2)) \
  MODEL_BLOCK_LIBS=$(abspath $(CHAN_DIR)/$(call model_name,adu_chan,$(1),$(2)).lib)

$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call top_model,$(mode),$(corner)))))

abstracts: $(TOP_VIEWS)

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_stages,$(level))))

floorplan: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_DIR)/$(level)/floorplan.odb)
place: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_DIR)/$(level)/placed.odb)
route: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_DIR)/$(level)/final.odb)
layout-images: $(foreach level,$(LAYOUT_LEVELS),$(foreach stage,floorplan placed final,$(LAYOUT_DIR)/$(level)/$(stage).png))

include flow/views.mk

# ----------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------

check-floorplan: place abstracts
	CHECK_LEVEL=adu_chan CHECK_DEF=$(CHAN_DIR)/placed.def \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl
	CHECK_LEVEL=adu_top CHECK_DEF=$(LAYOUT_DIR)/adu_top/placed.def CHECK_LEFS=$(CHAN_DIR)/adu_chan.lef \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl
