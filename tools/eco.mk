# ----------------------------------------------------------------------
# eco.mk   gatesyn, laypnr and eqcheck rules of the top's functional ECO
# ----------------------------------------------------------------------

# The patched copy of the sources comes from eco/eco.mk. The ECO starts
# from the routed top of the release build in $(LAYOUT_DIR) and reads the
# partition's views from there, since the partition is not changed.
ECO_BUILD     := $(BUILD)/eco
ECO_SYNTH     := $(ECO_BUILD)/synth/adu_top
ECO_LAYOUT    := $(ECO_BUILD)/layout
ECO_TOP       := $(ECO_LAYOUT)/adu_top
ECO_START_DB  := $(LAYOUT_DIR)/adu_top/final.odb
ECO_START_DEF := $(LAYOUT_DIR)/adu_top/final.def
ECO_TOP_RTL    = $(patsubst rtl/%,$(ECO_BUILD)/src/rtl/%,$(TOP_RTL))

.PHONY: eco-synth eco-layout eco-gds eco-models eco-equiv

eco-synth: $(ECO_SYNTH)/synth.v
eco-layout: $(ECO_TOP)/final.odb
eco-gds: $(ECO_TOP)/final.gds

# ----------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------

# The same script and settings as the release's synthesis, on the patched
# copy of the RTL
$(ECO_SYNTH)/files.f: $(ECO_BUILD)/src/patches.txt FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_TOP_RTL) 'blackbox adu_chan' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_inputs,$(ECO_SYNTH)/synth.inputs,$(ECO_SYNTH)/files.f $(ECO_BUILD)/src/patches.txt \
  $(TOP_SDC) tools/synth.tcl $(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/approved.txt scripts/cell_report.py))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/synth.inputs
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl adu_top $(@D) $(@D)/files.f \
	  $(CELLS_DIR)/dont_use.txt constraints/adu_top.sdc $(TOP_PARAMS) 2>&1 | tee $(@D)/synth.log \
	  || { rm -f $@; exit 1; }
	$(PYTHON) scripts/cell_report.py $@ --top adu_top --approved $(CELLS_DIR)/approved.txt \
	  --block adu_chan --report $(@D)/cell_report.txt || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------
# Synthesis of the patched top onto the spare mix
# ----------------------------------------------------------------------

# Every cell outside the spare groups' mix is dont_use, so that the copied
# cones hold only kinds that a spare can serve. The script refuses scan
# flops, so DFFHQNx1 stands for the spare SDFHx1, which the layout's scan
# swap makes of it with the same QN. The cell report then fails on any
# cell outside the mix.
ECO_SPARE_SYNTH := $(ECO_BUILD)/synth_spares/adu_top
ECO_SPARE_CELLS  = $(sort $(subst SDFHx1_,DFFHQNx1_,$(shell grep -o '[A-Za-z0-9]*_ASAP7_75t_R' flow/lib/spares.tcl)))

.PHONY: eco-synth-spares
eco-synth-spares: $(ECO_SPARE_SYNTH)/synth.v

$(ECO_SPARE_SYNTH)/dont_use.txt: $(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt flow/lib/spares.tcl FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_SPARE_CELLS) > $(@D)/spare_cells.txt
	@missing=$$(grep -v -x -F -f $(CELLS_DIR)/approved.txt $(@D)/spare_cells.txt || true) ; \
	  [ -z "$$missing" ] || { echo "spare mix outside the approved list: $$missing"; exit 1; }
	@{ cat $(CELLS_DIR)/dont_use.txt; grep -v -x -F -f $(@D)/spare_cells.txt $(CELLS_DIR)/approved.txt; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_inputs,$(ECO_SPARE_SYNTH)/synth.inputs,$(ECO_SYNTH)/files.f $(ECO_BUILD)/src/patches.txt \
  $(ECO_SPARE_SYNTH)/dont_use.txt $(TOP_SDC) tools/synth.tcl scripts/cell_report.py))

$(ECO_SPARE_SYNTH)/synth.v: $(ECO_SPARE_SYNTH)/synth.inputs
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_REFERENCE=0 $(GATESYN) tools/synth.tcl adu_top $(@D) \
	  $(ECO_SYNTH)/files.f $(@D)/dont_use.txt constraints/adu_top.sdc $(TOP_PARAMS) 2>&1 | tee $(@D)/synth.log \
	  || { rm -f $@; exit 1; }
	$(PYTHON) scripts/cell_report.py $@ --top adu_top --approved $(@D)/spare_cells.txt \
	  --block adu_chan --report $(@D)/cell_report.txt || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# One laypnr session on the ECO's folder: $(1) session name, $(2) script,
# $(3) extra environment. The flow's setup finds the partition's views
# beside the level's folder, so the folder links to the release's.
define eco_session
	@mkdir -p $(ECO_TOP)
	@ln -sfn $(abspath $(CHAN_DIR)) $(ECO_LAYOUT)/adu_chan
	@echo "eco layout $(1)"
	@start=$$(date +%s) && \
	  LEVEL=adu_top RESULTS_DIR=$(abspath $(ECO_TOP)) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  NETLIST=$(abspath $(ECO_SYNTH)/synth.v) SDC_FILE=$(abspath $(SDC_adu_top)) \
	  APPROVED_CELLS=$(abspath $(APPROVED_CELLS)) $(3) \
	  $(LAYOUT_RUN) -log $(ECO_TOP)/$(1).log $(2) > /dev/null || \
	  { tail -n 20 $(ECO_TOP)/$(1).log; exit 1; } ; \
	  echo "runtime_s $$(( $$(date +%s) - start ))" > $(ECO_TOP)/$(1).runtime
endef

ECO_SESSION_INPUTS := $(FLOW_LIB) $(LAYOUT_HOOKS) flow/adu_top/setup.tcl flow/adu_top/clock.tcl \
  flow/adu_top/route.tcl $(SDC_adu_top) $(SDC_SHARED) $(APPROVED_CELLS) $(BLOCK_VIEWS_adu_top)

# The changed nets are routed on M2 to M5, below the partitions' crossing
# layers, so that M6 to M9 stay as the base has them.
ECO_ROUTE_LAYERS := M2-M5

# Connections onto the spares, with the changed nets' wires removed
$(eval $(call content_inputs,$(ECO_TOP)/connect.inputs,$(ECO_START_DB) $(ECO_SPARES_DIR)/cones.tcl \
  $(ECO_SPARES_DIR)/spares.tcl eco/adu_top_eco.tcl $(ECO_SESSION_INPUTS)))

$(ECO_TOP)/patched.def: $(ECO_TOP)/connect.inputs
	$(call eco_session,connect,eco/adu_top_eco.tcl,ECO_START_DB=$(abspath $(ECO_START_DB)) \
	  ECO_CHANGES=$(abspath $(ECO_SPARES_DIR)/cones.tcl) ECO_SPARES=$(abspath $(ECO_SPARES_DIR)/spares.tcl))

# Nets whose connections differ from the base's, and the scratch DEF that
# holds every other net as special wiring
$(eval $(call content_inputs,$(ECO_TOP)/hold.inputs,$(ECO_START_DEF) $(ECO_TOP)/patched.def \
  scripts/eco_route_def.py $(KIT_TECH_LEF)))

$(ECO_TOP)/scratch.def: $(ECO_TOP)/hold.inputs
	$(PYTHON) scripts/eco_route_def.py changed --start $(ECO_START_DEF) --def $(ECO_TOP)/patched.def \
	  --out $(ECO_TOP)/changed_nets.txt
	$(PYTHON) scripts/eco_route_def.py hold --def $(ECO_TOP)/patched.def --nets $(ECO_TOP)/changed_nets.txt \
	  --lef $(KIT_TECH_LEF) --out $@

$(ECO_TOP)/changed_nets.txt: $(ECO_TOP)/scratch.def ;

# Scratch route of the changed nets
$(eval $(call content_inputs,$(ECO_TOP)/eco_route.inputs,$(ECO_TOP)/scratch.def flow/stages/eco_route.tcl \
  $(ECO_SESSION_INPUTS)))

$(ECO_TOP)/scratch_routed.def: $(ECO_TOP)/eco_route.inputs
	$(call eco_session,eco_route,flow/stages/eco_route.tcl,ECO_ROUTE_DEF=$(abspath $(ECO_TOP)/scratch.def) \
	  ECO_ROUTE_OUT=$(abspath $@) ECO_ROUTE_LAYERS=$(ECO_ROUTE_LAYERS))

# Their wiring spliced into the patched DEF, which becomes the stage
# before the flow's final stage
$(eval $(call content_inputs,$(ECO_TOP)/splice.inputs,$(ECO_TOP)/patched.def $(ECO_TOP)/scratch_routed.def \
  $(ECO_TOP)/changed_nets.txt scripts/eco_route_def.py))

$(ECO_TOP)/routed.def: $(ECO_TOP)/splice.inputs
	$(PYTHON) scripts/eco_route_def.py splice --def $(ECO_TOP)/patched.def --routed $(ECO_TOP)/scratch_routed.def \
	  --nets $(ECO_TOP)/changed_nets.txt --out $@

$(eval $(call content_inputs,$(ECO_TOP)/eco.inputs,$(ECO_TOP)/routed.def $(ECO_TOP)/scratch_routed.def \
  flow/stages/eco_import.tcl $(ECO_SESSION_INPUTS)))

$(ECO_TOP)/eco.odb: $(ECO_TOP)/eco.inputs
	$(call eco_session,eco,flow/stages/eco_import.tcl,ECO_ROUTED_DEF=$(abspath $(ECO_TOP)/routed.def))

$(eval $(call content_inputs,$(ECO_TOP)/final.inputs,$(ECO_TOP)/eco.odb flow/stages/final.tcl $(ECO_SESSION_INPUTS)))

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.inputs
	$(call eco_session,final,flow/stages/final.tcl)

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb ;
$(ECO_TOP)/connect.used $(ECO_TOP)/connect.changes: $(ECO_TOP)/patched.def ;

$(eval $(call content_inputs,$(ECO_TOP)/gds.inputs,$(ECO_TOP)/final.def $(GDS_LEFS_adu_top) $(GDS_CELLS_adu_top) \
  scripts/merge_gds.py))

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.inputs
	$(PYTHON) scripts/merge_gds.py --def $(ECO_TOP)/final.def --tech $(KIT_LAYOUT_TECH) --out $@ \
	  $(foreach lef,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(GDS_LEFS_adu_top),--lef $(abspath $(lef))) \
	  $(foreach gds,$(GDS_CELLS_adu_top) $(KIT_CELL_GDS),--gds $(abspath $(gds))) \
	  --allow-empty '$(GDS_EMPTY_CELLS)'

# ----------------------------------------------------------------------
# Views of the ECO'd top
# ----------------------------------------------------------------------

$(eval $(call content_inputs,$(ECO_TOP)/abstract.inputs,$(ECO_TOP)/final.odb flow/stages/abstract.tcl \
  $(ECO_SESSION_INPUTS)))

$(ECO_TOP)/adu_top.lef: $(ECO_TOP)/abstract.inputs
	$(call eco_session,abstract,flow/stages/abstract.tcl)

define eco_model
$(call content_inputs,$(ECO_TOP)/model_$(1)_$(2).inputs,$(ECO_TOP)/final.odb $(ECO_TOP)/final.spef \
  $(CHAN_DIR)/$(call model_name,adu_chan,$(1),$(2)).lib constraints/adu_top_$(1).sdc flow/stages/timing_model.tcl \
  $(ECO_SESSION_INPUTS))

$(ECO_TOP)/$(call model_name,adu_top,$(1),$(2)).lib: $(ECO_TOP)/model_$(1)_$(2).inputs
	$$(call eco_session,model_$(1)_$(2),flow/stages/timing_model.tcl,$(call top_model_env,$(1),$(2)))
endef

$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call eco_model,$(mode),$(corner)))))

ECO_MODELS := $(ECO_TOP)/adu_top.lef \
  $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(ECO_TOP)/$(call model_name,adu_top,$(mode),$(corner)).lib))

eco-models: $(ECO_MODELS)

# ----------------------------------------------------------------------
# Equivalence of the ECO'd netlist with the patched RTL
# ----------------------------------------------------------------------

# As for the release levels, each input is written afresh and replaces
# the old one only when it differs, so that only a changed netlist or
# patch is checked again.
ECO_EQUIV := $(ECO_BUILD)/equiv/adu_top

$(ECO_EQUIV)/inputs/reference.v: $(ECO_BUILD)/src/patches.txt FORCE
	@mkdir -p $(@D)
	@gatesyn ref --top adu_top $(addprefix --lib ,$(EQUIV_LIBERTY)) --blackbox adu_chan \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $(@D)/reference.findings -o $@.new $(ECO_TOP_RTL) > $(@D)/reference.log 2>&1 \
	  || { tail -n 20 $(@D)/reference.log; exit 1; }
	@mv -f $@.new.boxes $@.boxes
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A spare flop that now holds a register of the change takes that
# register's name in the copy, from the connection session's list.
$(ECO_EQUIV)/inputs/netlist.v: $(ECO_TOP)/final.v $(ECO_TOP)/connect.used tools/equiv_netlist.py FORCE
	@mkdir -p $(@D)
	@$(PYTHON) tools/equiv_netlist.py $< --top adu_top --out $@.new \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(foreach cell,$(EQUIV_PHYSICAL),--drop-cell '$(cell)') \
	  $$(awk '$$2 ~ /\$$_/ { printf " --rename %s=%s", $$1, $$2 }' $(ECO_TOP)/connect.used)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO'd netlist keeps the base's names, so the base synthesis' stages
# guide the search as well as the patched synthesis' own.
$(ECO_EQUIV)/job.yaml: tools/equiv_adu_top.yaml $(ECO_SYNTH)/synth.v $(BUILD)/synth/adu_top/synth.v FORCE
	@mkdir -p $(@D)
	@sed -e "s|@LIBERTY@|$(call equiv_yaml_list,$(EQUIV_LIBERTY))|" \
	     -e "s|@HINTS@|$(call equiv_yaml_list,$(realpath $(BUILD)/synth/adu_top/stages $(ECO_SYNTH)/stages))|" \
	     -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET_S@|$(EQUIV_BUDGET_S)|" $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_EQUIV)/equivalent: $(ECO_EQUIV)/job.yaml $(ECO_EQUIV)/inputs/reference.v $(ECO_EQUIV)/inputs/netlist.v
	@rm -f $@
	@echo "equivalence of the ECO'd top: $(ECO_TOP)/final.v"
	$(call equiv_run,$(ECO_EQUIV))
	@touch $@

eco-equiv: $(ECO_EQUIV)/equivalent

# ----------------------------------------------------------------------
# ADU_STATUS: the set against the clear
# ----------------------------------------------------------------------

# UNMAPPED is set in ERROR_FIRST and cleared in HELD or DATA, so the two
# never meet and no bench can show which wins. The proof: a copy with the
# clear tested first is equal to the patched slave from reset. A copy in
# which a write of 0 clears too must fail.
ECO_SET_WINS      := $(ECO_BUILD)/set_wins
ECO_SET_WINS_CASE := tests/cases/eco_set_wins
ECO_AHB_RTL        = $(addprefix $(ECO_BUILD)/src/rtl/,adu_pkg.sv lib/adu_sync.sv top/adu_ahb.sv)

.PHONY: eco-set-wins eco-set-wins-fail-case

# Variant $(1): sources of the slave, with the changed copy of adu_ahb.sv
# made by the command $(2)
define eco_set_wins_job
	@rm -rf $(ECO_SET_WINS)/$(1)
	@mkdir -p $(ECO_SET_WINS)/$(1)/inputs
	@$(2)
	@gatesyn ref --top adu_ahb $(addprefix --lib ,$(EQUIV_LIBERTY)) -o $(ECO_SET_WINS)/$(1)/inputs/reference.v \
	  $(ECO_AHB_RTL) > $(ECO_SET_WINS)/$(1)/reference.log 2>&1 || { tail -n 20 $(ECO_SET_WINS)/$(1)/reference.log; exit 1; }
	@gatesyn --top adu_ahb $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads 2 --same-polarity \
	  -o $(ECO_SET_WINS)/$(1)/inputs/netlist.v $(filter-out %/adu_ahb.sv,$(ECO_AHB_RTL)) \
	  $(ECO_SET_WINS)/$(1)/adu_ahb.sv > $(ECO_SET_WINS)/$(1)/synth.log 2>&1 \
	  || { tail -n 20 $(ECO_SET_WINS)/$(1)/synth.log; exit 1; }
	@sed -e "s|@LIBERTY@|$(call equiv_yaml_list,$(EQUIV_LIBERTY))|" tools/eco_set_wins.yaml > $(ECO_SET_WINS)/$(1)/job.yaml
	@cd $$(readlink -f $(ECO_SET_WINS)/$(1)) && status=0 ; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$? ; \
	  { grep -m1 'Verdict:' eqcheck.out || tail -n 5 eqcheck.out ; } | cut -c1-300 ; echo $$status > exit_status
endef

eco-set-wins: $(ECO_BUILD)/src/patches.txt $(ECO_SET_WINS_CASE)/clear_first.py tools/eco_set_wins.yaml
	$(call eco_set_wins_job,clear_first,$(PYTHON) $(ECO_SET_WINS_CASE)/clear_first.py \
	  $(ECO_BUILD)/src/rtl/top/adu_ahb.sv $(ECO_SET_WINS)/clear_first/adu_ahb.sv)
	@status=$$(cat $(ECO_SET_WINS)/clear_first/exit_status) ; \
	  if [ "$$status" -eq 0 ] ; then echo "clear-first copy equal to the patched slave: the set and the clear never meet" ; \
	  else echo "eqcheck exit $$status on the clear-first copy, expected 0" ; exit 1 ; fi

eco-set-wins-fail-case: $(ECO_BUILD)/src/patches.txt $(ECO_SET_WINS_CASE)/clear_first.py \
    $(ECO_SET_WINS_CASE)/clear_on_zero.sed tools/eco_set_wins.yaml
	$(call eco_set_wins_job,clear_on_zero,$(PYTHON) $(ECO_SET_WINS_CASE)/clear_first.py \
	  $(ECO_BUILD)/src/rtl/top/adu_ahb.sv $(ECO_SET_WINS)/clear_on_zero/first.sv && \
	  sed -f $(ECO_SET_WINS_CASE)/clear_on_zero.sed $(ECO_SET_WINS)/clear_on_zero/first.sv > $(ECO_SET_WINS)/clear_on_zero/adu_ahb.sv && \
	  ! cmp -s $(ECO_SET_WINS)/clear_on_zero/first.sv $(ECO_SET_WINS)/clear_on_zero/adu_ahb.sv)
	@status=$$(cat $(ECO_SET_WINS)/clear_on_zero/exit_status) ; \
	  if [ "$$status" -eq 1 ] ; then echo "copy in which a write of 0 clears: not equal, as expected" ; \
	  else echo "eqcheck exit $$status on the copy in which a write of 0 clears, expected 1" ; exit 1 ; fi
