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
# path is given in full.
define level_gds
$(LAYOUT_DIR)/$(1)/final.gds: $(LAYOUT_DIR)/$(1)/final.def $(GDS_LEFS_$(1)) $(GDS_CELLS_$(1)) scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $$< --tech $(KIT_LAYOUT_TECH) --out $$@ \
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
  spef "the final stage's one extraction (kit rules rcx_patterns.rules) under each corner's name" ; \
echo
endef

# The kit has one set of extraction rules, so the final stage's one
# extraction is delivered under each corner's name. The mode files read
# the level's flow constraints and the shared file, so all four go
# together.
define level_views
VIEWS_$(1) := $(LAYOUT_DIR)/$(1)/final.gds:final.gds $(LAYOUT_DIR)/$(1)/$(1).lef:$(1).lef \
  $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(LAYOUT_DIR)/$(1)/$(call model_name,$(1),$(mode),$(corner)).lib:$(call model_name,$(1),$(mode),$(corner)).lib)) \
  $(LAYOUT_DIR)/$(1)/final.v:final.v \
  $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/$(1)/final.spef:$(1)_$(corner).spef) \
  $(foreach sdc,constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/$(1).sdc $(SDC_SHARED),$(sdc):$(notdir $(sdc)))

$$(foreach view,$$(VIEWS_$(1)),$$(eval $$(call view_copy,$(1),$$(view))))

$(VIEWS_DIR)/$(1)/manifest.txt: $$(foreach view,$$(VIEWS_$(1)),$(VIEWS_DIR)/$(1)/$$(call view_name,$$(view))) FORCE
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
