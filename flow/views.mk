# ----------------------------------------------------------------------
# views.mk   GDS merge, bump sources and hand-off views
# ----------------------------------------------------------------------

PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
KIT_TECH_LEF    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
MACRO_LEFS      := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# The kit ships no layout for the queue and table macros, so they stay
# empty cells in the GDS and sign-off treats them as black boxes.
GDS_EMPTY_CELLS := fake.*

GDS_LEFS_adu_chan  := $(MACRO_LEFS)
GDS_CELLS_adu_chan :=
GDS_LEFS_adu_top   := $(CHAN_DIR)/adu_chan.lef
GDS_CELLS_adu_top  := $(CHAN_DIR)/final.gds

.PHONY: gds power-sources views
gds: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_DIR)/$(level)/final.gds)
power-sources: $(LAYOUT_DIR)/adu_top/power_sources.toml

# ----------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------

# KLayout looks for relative LEF and GDS paths beside the DEF, so every
# path is given in full. The merge is redone when the content of its
# inputs changes, not their dates: a rewritten GDS differs in its date
# records, and a level's sign-off names the GDS that it judged.
define level_gds
$(LAYOUT_DIR)/$(1)/gds.inputs: $(LAYOUT_DIR)/$(1)/final.def $(GDS_LEFS_$(1)) $(GDS_CELLS_$(1)) FORCE
	@{ md5sum $$(filter-out FORCE,$$^) scripts/merge_gds.py $(KIT_CELL_GDS) $(KIT_TECH_LEF) $(KIT_CELL_LEFS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1)/final.gds: $(LAYOUT_DIR)/$(1)/gds.inputs
	$(PYTHON) scripts/merge_gds.py --def $(LAYOUT_DIR)/$(1)/final.def --tech $(KIT_LAYOUT_TECH) --out $$@ \
	  $(foreach lef,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(GDS_LEFS_$(1)),--lef $(abspath $(lef))) \
	  $(foreach gds,$(GDS_CELLS_$(1)) $(KIT_CELL_GDS),--gds $(abspath $(gds))) \
	  --allow-empty '$(GDS_EMPTY_CELLS)'
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_gds,$(level))))

# ----------------------------------------------------------------------
# Bump sources for the top's IR check
# ----------------------------------------------------------------------

$(LAYOUT_DIR)/adu_top/power_sources.toml: $(LAYOUT_DIR)/adu_top/final.def $(CHAN_DIR)/adu_chan.lef scripts/bump_sources.tcl
	SOURCES_DEF=$< SOURCES_LEFS=$(CHAN_DIR)/adu_chan.lef SOURCES_OUT=$@ \
	  $(OPENROAD_RUN) -log $(@:.toml=.log) scripts/bump_sources.tcl > /dev/null

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Each level's views are gathered into a folder of its own. A view is
# compared with its source every time and copied only if it differs, so
# the folder's times show what changed.
VIEWS_DIR    := $(BUILD)/views
VIEW_CORNERS := slow typical fast

# The run record that the views belong to, such as R09, for the manifest
VIEWS_RUN    ?= unrecorded

# A view is given as SOURCE:NAME
view_source = $(word 1,$(subst :, ,$(1)))
view_name   = $(word 2,$(subst :, ,$(1)))

define view_copy
$(VIEWS_DIR)/$(1)/$(call view_name,$(2)): $(call view_source,$(2)) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { cp $$< $$@.part && mv $$@.part $$@ && echo "view $(1)/$$(@F) updated"; }
endef

# Run, commit and state of the checkout, then the layout that the views
# come from. The optional lock of git status is skipped, so that the index
# is never rewritten.
define view_header
printf '%-10s %s\n' level $(1) run '$(VIEWS_RUN)' \
  commit "$$(git rev-parse HEAD 2>/dev/null || echo unknown)" \
  tree "$$(if ! git --no-optional-locks status > /dev/null 2>&1; then echo unknown; \
    elif git --no-optional-locks status --porcelain | grep -q .; then echo dirty; else echo clean; fi)" ; \
git --no-optional-locks status --porcelain 2>/dev/null | sed 's/^.. /changed    /' ; \
printf '%-10s %s\n' layout "$(LAYOUT_DIR)/$(1)/final.odb, written $$(date -u -r $(LAYOUT_DIR)/$(1)/final.odb '+%F %T') UTC" \
  models "$(1)_CORNER.lib func mode, $(1)_shift_CORNER.lib shift mode" \
  spef "the final stage's one extraction (kit rules rcx_patterns.rules) under each corner's name" \
  sdc "$(1)_func.sdc and $(1)_shift.sdc, standalone, written from the mode files on this layout" ; \
echo
endef

# ----------------------------------------------------------------------
# Standalone SDC
# ----------------------------------------------------------------------

# The mode files count their port delays from the mean clock arrival,
# which the sign-off command's procedures measure on the layout. The
# hand-off SDC of each mode is written from its mode file on the routed
# layout with every value resolved, then read back in a fresh session
# with the delivered netlist and parasitics, where every endpoint's slack
# must equal that of the mode file at both corners.
SDC_DIR     := $(BUILD)/sdc
SDC_MODES   := func shift
SDC_THREADS ?= 2
SDC_RUN     ?= $(or $(LAYOUT_RUN),sta -exit -no_splash)
MACRO_LIBS  := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Liberty of the blocks inside each level at the corner $(2), from the
# folder $(3): the macros in the partition and, at the top, the
# partition's func model, which sign-off reads in both modes
sdc_blocks = $(if $(filter adu_chan,$(1)),$(MACRO_LIBS),$(3)/adu_chan_$(2).lib)

# $(1) level, $(2) netlist, $(3) SPEF of the slow corner, $(4) of the fast
# corner, $(5) folder of the partition's models
sdc_env = SDC_DESIGN=$(1) SDC_NETLIST=$(2) SDC_SPEF_SLOW=$(3) SDC_SPEF_FAST=$(4) \
  SDC_BLOCKS_SLOW="$(call sdc_blocks,$(1),slow,$(5))" SDC_BLOCKS_FAST="$(call sdc_blocks,$(1),fast,$(5))"

# The delivered files of level $(1), as the round trip reads them
sdc_delivered = $(call sdc_env,$(1),$(VIEWS_DIR)/$(1)/final.v,$(VIEWS_DIR)/$(1)/$(1)_slow.spef,$(VIEWS_DIR)/$(1)/$(1)_fast.spef,$(VIEWS_DIR)/adu_chan)

# Slacks of level $(1) under the SDC file $(2), into $(3).slacks and $(3).log
define sdc_slacks
	@echo "sdc slacks $(1) $(2)"
	@$(call sdc_delivered,$(1)) SDC_FILE=$(2) SDC_SLACKS=$(3).slacks \
	  $(SDC_RUN) -threads $(SDC_THREADS) scripts/sdc_slacks.tcl > $(3).log 2>&1 || { tail -n 20 $(3).log; exit 1; }
endef

SDC_LOAD := scripts/sdc_load.tcl

define level_sdc
$(SDC_DIR)/$(1)/$(1)_$(2).sdc: $(LAYOUT_DIR)/$(1)/final.v $(LAYOUT_DIR)/$(1)/final.spef \
    $(call sdc_blocks,$(1),slow,$(CHAN_DIR)) $(call sdc_blocks,$(1),fast,$(CHAN_DIR)) \
    constraints/$(1)_$(2).sdc $(SDC_$(1)) $(SDC_SHARED) $(SDC_LOAD) scripts/write_sdc.tcl
	@mkdir -p $$(@D)
	@echo "sdc write $(1) $(2)"
	@$(call sdc_env,$(1),$(LAYOUT_DIR)/$(1)/final.v,$(LAYOUT_DIR)/$(1)/final.spef,$(LAYOUT_DIR)/$(1)/final.spef,$(CHAN_DIR)) \
	  SDC_FILE=constraints/$(1)_$(2).sdc SDC_MODE=$(2) SDC_OUT=$$@ \
	  $(SDC_RUN) -threads $(SDC_THREADS) scripts/write_sdc.tcl > $$(@:.sdc=.log) 2>&1 || \
	  { tail -n 20 $$(@:.sdc=.log); exit 1; }

$(SDC_DIR)/$(1)/$(1)_$(2).compare: $(VIEWS_DIR)/$(1)/$(1)_$(2).sdc $(VIEWS_DIR)/$(1)/final.v \
    $(VIEWS_DIR)/$(1)/$(1)_slow.spef $(VIEWS_DIR)/$(1)/$(1)_fast.spef \
    $(call sdc_blocks,$(1),slow,$(VIEWS_DIR)/adu_chan) $(call sdc_blocks,$(1),fast,$(VIEWS_DIR)/adu_chan) \
    constraints/$(1)_$(2).sdc $(SDC_$(1)) $(SDC_SHARED) $(SDC_LOAD) scripts/sdc_slacks.tcl scripts/compare_sdc.tcl
	$(call sdc_slacks,$(1),constraints/$(1)_$(2).sdc,$(SDC_DIR)/$(1)/$(2)_mode)
	$(call sdc_slacks,$(1),$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc,$(SDC_DIR)/$(1)/$(2)_delivered)
	@tclsh scripts/compare_sdc.tcl "$(1) $(2)" $(SDC_DIR)/$(1)/$(2)_mode.log $(SDC_DIR)/$(1)/$(2)_mode.slacks \
	  $(SDC_DIR)/$(1)/$(2)_delivered.log $(SDC_DIR)/$(1)/$(2)_delivered.slacks $$@.part
	@mv $$@.part $$@
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(SDC_MODES),$(eval $(call level_sdc,$(level),$(mode)))))

SDC_CHECKS := $(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(SDC_MODES),$(SDC_DIR)/$(level)/$(level)_$(mode).compare))

.PHONY: sdc-check sdc-selftest
sdc-check: $(SDC_CHECKS)

# A bad copy of the partition's func file, $(1) its sed script, must give
# 1 with the line $(2) in its report
define sdc_bad_case
	sed -f tests/cases/sdc/$(1).sed $(SDC_DIR)/adu_chan/adu_chan_func.sdc > $(SDC_DIR)/selftest/$(1).sdc
	! cmp -s $(SDC_DIR)/adu_chan/adu_chan_func.sdc $(SDC_DIR)/selftest/$(1).sdc
	$(call sdc_slacks,adu_chan,$(SDC_DIR)/selftest/$(1).sdc,$(SDC_DIR)/selftest/$(1))
	bash scripts/expect_fail.sh 1 tclsh scripts/compare_sdc.tcl "adu_chan func, $(1)" \
	  $(SDC_DIR)/adu_chan/func_mode.log $(SDC_DIR)/adu_chan/func_mode.slacks \
	  $(SDC_DIR)/selftest/$(1).log $(SDC_DIR)/selftest/$(1).slacks $(SDC_DIR)/selftest/$(1).report
	grep -m 1 '^$(2)' $(SDC_DIR)/selftest/$(1).report
endef

sdc-selftest: $(SDC_DIR)/adu_chan/adu_chan_func.compare
	@mkdir -p $(SDC_DIR)/selftest
	$(call sdc_bad_case,value_changed,differs: )
	$(call sdc_bad_case,port_delay_missing,differs: )
	$(call sdc_bad_case,unknown_port,warning after the constraints)

# The kit has one set of extraction rules, so the final stage's one
# extraction is delivered under each corner's name. The SDC files are the
# standalone ones. The flow's own constraint files need the sign-off
# command's procedures and are not delivered.
define level_views
VIEWS_$(1) := $(LAYOUT_DIR)/$(1)/final.gds:final.gds $(LAYOUT_DIR)/$(1)/$(1).lef:$(1).lef \
  $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(LAYOUT_DIR)/$(1)/$(call model_name,$(1),$(mode),$(corner)).lib:$(call model_name,$(1),$(mode),$(corner)).lib)) \
  $(LAYOUT_DIR)/$(1)/final.v:final.v \
  $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/$(1)/final.spef:$(1)_$(corner).spef) \
  $(foreach mode,$(SDC_MODES),$(SDC_DIR)/$(1)/$(1)_$(mode).sdc:$(1)_$(mode).sdc)

$$(foreach view,$$(VIEWS_$(1)),$$(eval $$(call view_copy,$(1),$$(view))))

# The manifest is written only once the SDC round trips of the level pass
$(VIEWS_DIR)/$(1)/manifest.txt: $$(foreach view,$$(VIEWS_$(1)),$(VIEWS_DIR)/$(1)/$$(call view_name,$$(view))) \
    $(foreach mode,$(SDC_MODES),$(SDC_DIR)/$(1)/$(1)_$(mode).compare) FORCE
	@for file in $(VIEWS_DIR)/$(1)/*; do \
	  case " $$(foreach view,$$(VIEWS_$(1)),$$(call view_name,$$(view))) manifest.txt " in \
	    *" $$$${file##*/} "*) ;; \
	    *) rm $$$$file; echo "view $(1)/$$$${file##*/} removed" ;; \
	  esac; \
	done
	@{ $$(call view_header,$(1)); \
	  printf '%-26s %-32s %12s  %-19s  %s\n' view md5 bytes written source; \
	  for view in $$(VIEWS_$(1)); do \
	    source=$$$${view%%:*}; name=$$$${view##*:}; file=$(VIEWS_DIR)/$(1)/$$$$name; \
	    printf '%-26s %-32s %12s  %-19s  %s\n' $$$$name $$$$(md5sum < $$$$file | cut -c1-32) \
	      $$$$(stat -c %s $$$$file) "$$$$(date -u -r $$$$source '+%F %T')" $$$$source; \
	  done; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "manifest of $(1) updated"; fi
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_views,$(level))))

views: $(foreach level,$(LAYOUT_LEVELS),$(VIEWS_DIR)/$(level)/manifest.txt)
