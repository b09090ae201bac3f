# ----------------------------------------------------------------------
# equiv.mk   eqcheck of each level's last netlist against the RTL
# ----------------------------------------------------------------------

EQUIV_DIR      := $(BUILD)/equiv
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_LEVELS   := adu_chan adu_top
EQUIV_KIT_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The last netlist that the flow has written: routed, placed or synthesized
equiv_last_netlist = $(firstword $(wildcard $(BUILD)/layout/$(1)/final.v $(BUILD)/layout/$(1)/placed.v) \
                                 $(BUILD)/synth/$(1)/synth.v)

EQUIV_NETLIST_adu_chan ?= $(call equiv_last_netlist,adu_chan)
EQUIV_NETLIST_adu_top  ?= $(call equiv_last_netlist,adu_top)

# Inner stages of synthesis guide the search; nothing in them is believed
EQUIV_HINTS_adu_chan  ?= $(BUILD)/synth/adu_chan/stages
# The top's layout is built from its base netlist and changed on its
# spares, so the stages of both the RTL's synthesis and the base's guide
# the search: with either set alone no relation was found in 1,800 s
# (run record R26)
EQUIV_HINTS_adu_top   ?= $(BUILD)/synth/adu_top/stages $(BUILD)/synth/adu_top_base/stages

EQUIV_BOXES_adu_chan  :=
EQUIV_BOXES_adu_top   := adu_chan
EQUIV_PARAMS_adu_chan  = $(CHAN_PARAMS)
EQUIV_PARAMS_adu_top   = $(TOP_PARAMS)

# Outputs that only the netlist drives, and cells without function
EQUIV_REMOVED_PORTS := scan_out
EQUIV_PHYSICAL      := TAPCELL_* FILLER* DECAP*

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

EQUIV_LIBERTY := $(foreach vt,LVT RVT SLVT, \
  $(EQUIV_KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQUIV_KIT_LIB)/fakeregfile_128x64.lib \
  $(EQUIV_KIT_LIB)/fakeram_256x64.lib

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_yaml_list = [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach item,$(1),'$(item)')))]

.PHONY: equiv equiv-chan equiv-top equiv-fail-case FORCE

# ----------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link (build is one) and
# inputs in its own folder, so it runs in the real folder of the level
# and reads its inputs from inputs/ below it.
define equiv_level
EQUIV_SOURCES_$(1) := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# The inputs are written afresh on every call and replace the old ones
# only when they differ, so that a change of netlist or parameters is
# seen but an unchanged design is not checked again.
$(EQUIV_DIR)/$(1)/inputs/reference.v: $$(EQUIV_SOURCES_$(1)) designs/$(1).json FORCE
	@mkdir -p $$(@D)
	@gatesyn ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBERTY)) \
	  $$(addprefix --blackbox ,$$(EQUIV_BOXES_$(1))) $$(addprefix -G ,$$(EQUIV_PARAMS_$(1))) \
	  $$(addprefix --remove-port ,$$(EQUIV_REMOVED_PORTS)) \
	  --findings $$(@D)/reference.findings -o $$@.new $$(EQUIV_SOURCES_$(1)) > $$(@D)/reference.log 2>&1 \
	  || { tail -n 20 $$(@D)/reference.log; exit 1; }
	@mv -f $$@.new.boxes $$@.boxes
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(EQUIV_DIR)/$(1)/inputs/netlist.v: $$(EQUIV_NETLIST_$(1)) tools/equiv_netlist.py FORCE
	@mkdir -p $$(@D)
	@$$(PYTHON) tools/equiv_netlist.py $$< --top $(1) --out $$@.new \
	  $$(addprefix --remove-port ,$$(EQUIV_REMOVED_PORTS)) $$(foreach cell,$$(EQUIV_PHYSICAL),--drop-cell '$$(cell)')
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(EQUIV_DIR)/$(1)/job.yaml: tools/equiv_$(1).yaml FORCE
	@mkdir -p $$(@D)
	@sed -e "s|@LIBERTY@|$$(call equiv_yaml_list,$$(EQUIV_LIBERTY))|" \
	     -e "s|@HINTS@|$$(call equiv_yaml_list,$$(realpath $$(EQUIV_HINTS_$(1))))|" \
	     -e "s|@THREADS@|$$(EQUIV_THREADS)|" -e "s|@BUDGET_S@|$$(EQUIV_BUDGET_S)|" $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(EQUIV_DIR)/$(1)/equivalent: $(EQUIV_DIR)/$(1)/job.yaml $(EQUIV_DIR)/$(1)/inputs/reference.v \
                              $(EQUIV_DIR)/$(1)/inputs/netlist.v
	@rm -f $$@
	@echo "equivalence $(1): $$(EQUIV_NETLIST_$(1))"
	$$(call equiv_run,$(EQUIV_DIR)/$(1))
	@touch $$@
endef

# Run the job in folder $(1). Only exit 0 passes. Physical cells were
# taken out of the netlist copy, so eqcheck must drop no instance.
define equiv_run
	@cd $$(readlink -f $(1)) && rm -f report.json && start=$$(date +%s) && \
	  status=0 ; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$? ; \
	  echo "runtime_s $$(( $$(date +%s) - start ))" > runtime.txt ; \
	  { grep -m1 'Verdict:' eqcheck.out || tail -n 5 eqcheck.out ; } | cut -c1-400 ; \
	  if [ $$status -ne 0 ] ; then echo "eqcheck exit $$status in $(1)" ; exit 1 ; fi ; \
	  grep -q '"instances_dropped":\[0,0\]' report.json || { echo "eqcheck dropped instances in $(1)" ; exit 1 ; }
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))

equiv: equiv-chan equiv-top
equiv-chan: $(EQUIV_DIR)/adu_chan/equivalent
equiv-top: $(EQUIV_DIR)/adu_top/equivalent

# ----------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------

# tests/cases/equiv/one_gate.py inverts the gate that drives cpl_credit[0]
# in a copy of the top's netlist, which must then give exit 1. It runs
# after the unchanged netlist has passed, so that the gate is the only
# difference.
EQUIV_CASE_DIR      := $(EQUIV_DIR)/one_gate
EQUIV_CASE_BUDGET_S ?= 600

equiv-fail-case: $(EQUIV_DIR)/adu_top/equivalent tests/cases/equiv/one_gate.py
	@mkdir -p $(EQUIV_CASE_DIR)/inputs
	@cp $(EQUIV_DIR)/adu_top/inputs/reference.v $(EQUIV_DIR)/adu_top/inputs/reference.v.boxes $(EQUIV_CASE_DIR)/inputs/
	@sed -e 's/^budget_wall_s:.*/budget_wall_s: $(EQUIV_CASE_BUDGET_S)/' $(EQUIV_DIR)/adu_top/job.yaml > $(EQUIV_CASE_DIR)/job.yaml
	$(PYTHON) tests/cases/equiv/one_gate.py $(EQUIV_DIR)/adu_top/inputs/netlist.v $(EQUIV_CASE_DIR)/inputs/netlist.v
	@changed=$$( { diff $(EQUIV_DIR)/adu_top/inputs/netlist.v $(EQUIV_CASE_DIR)/inputs/netlist.v || true ; } | grep -c '^>' || true ) ; \
	  if [ "$$changed" -ne 1 ] ; then echo "one_gate.py changed $$changed lines, not one" ; exit 1 ; fi
	@cd $$(readlink -f $(EQUIV_CASE_DIR)) && status=0 ; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$? ; \
	  { grep -m1 'Verdict:' eqcheck.out || tail -n 5 eqcheck.out ; } | cut -c1-400 ; \
	  if [ $$status -eq 1 ] ; then echo "equivalence failed on the changed gate, as expected" ; \
	  else echo "eqcheck exit $$status on the changed gate, expected 1" ; exit 1 ; fi

# ----------------------------------------------------------------------
# Set-wins rule of ADU_STATUS
# ----------------------------------------------------------------------

# A copy of the AHB slave that tests the clear of UNMAPPED before its set
# is proved equal to the RTL from reset, so the set and the clear never
# meet in one cycle. A copy in which a write of 0 clears must differ.
SET_WINS_DIR  := $(BUILD)/set_wins
SET_WINS_CASE := tests/cases/set_wins
SET_WINS_RTL  := rtl/adu_pkg.sv rtl/lib/adu_sync.sv rtl/top/adu_ahb.sv

.PHONY: set-wins set-wins-fail-case

# Variant $(1): the slave's sources, with the changed copy of adu_ahb.sv
# made by the command $(2)
define set_wins_job
	@rm -rf $(SET_WINS_DIR)/$(1)
	@mkdir -p $(SET_WINS_DIR)/$(1)/inputs
	@$(2)
	@gatesyn ref --top adu_ahb $(addprefix --lib ,$(EQUIV_LIBERTY)) -o $(SET_WINS_DIR)/$(1)/inputs/reference.v \
	  $(SET_WINS_RTL) > $(SET_WINS_DIR)/$(1)/reference.log 2>&1 || { tail -n 20 $(SET_WINS_DIR)/$(1)/reference.log; exit 1; }
	@gatesyn --top adu_ahb $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads 2 --same-polarity \
	  -o $(SET_WINS_DIR)/$(1)/inputs/netlist.v $(filter-out %/adu_ahb.sv,$(SET_WINS_RTL)) \
	  $(SET_WINS_DIR)/$(1)/adu_ahb.sv > $(SET_WINS_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -n 20 $(SET_WINS_DIR)/$(1)/synth.log; exit 1; }
	@sed -e "s|@LIBERTY@|$(call equiv_yaml_list,$(EQUIV_LIBERTY))|" tools/set_wins.yaml > $(SET_WINS_DIR)/$(1)/job.yaml
	@cd $$(readlink -f $(SET_WINS_DIR)/$(1)) && status=0 ; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$? ; \
	  { grep -m1 'Verdict:' eqcheck.out || tail -n 5 eqcheck.out ; } | cut -c1-300 ; echo $$status > exit_status
endef

set-wins: $(SET_WINS_RTL) $(SET_WINS_CASE)/clear_first.py tools/set_wins.yaml
	$(call set_wins_job,clear_first,$(PYTHON) $(SET_WINS_CASE)/clear_first.py \
	  rtl/top/adu_ahb.sv $(SET_WINS_DIR)/clear_first/adu_ahb.sv)
	@status=$$(cat $(SET_WINS_DIR)/clear_first/exit_status) ; \
	  if [ "$$status" -eq 0 ] ; then echo "clear-first copy equal to the slave: the set and the clear never meet" ; \
	  else echo "eqcheck exit $$status on the clear-first copy, expected 0" ; exit 1 ; fi

set-wins-fail-case: $(SET_WINS_RTL) $(SET_WINS_CASE)/clear_first.py $(SET_WINS_CASE)/clear_on_zero.sed \
    tools/set_wins.yaml
	$(call set_wins_job,clear_on_zero,$(PYTHON) $(SET_WINS_CASE)/clear_first.py \
	  rtl/top/adu_ahb.sv $(SET_WINS_DIR)/clear_on_zero/first.sv && \
	  sed -f $(SET_WINS_CASE)/clear_on_zero.sed $(SET_WINS_DIR)/clear_on_zero/first.sv > $(SET_WINS_DIR)/clear_on_zero/adu_ahb.sv && \
	  ! cmp -s $(SET_WINS_DIR)/clear_on_zero/first.sv $(SET_WINS_DIR)/clear_on_zero/adu_ahb.sv)
	@status=$$(cat $(SET_WINS_DIR)/clear_on_zero/exit_status) ; \
	  if [ "$$status" -eq 1 ] ; then echo "copy in which a write of 0 clears: not equal, as expected" ; \
	  else echo "eqcheck exit $$status on the copy in which a write of 0 clears, expected 1" ; exit 1 ; fi

# ----------------------------------------------------------------------
# The take's open term on an AHB-Lite bus
# ----------------------------------------------------------------------

# Sign-off's mutant that holds the slave's open term at 1 survives: it
# changes only the loads of hs_addr and hs_write at an address phase
# taken while the slave holds a data phase, and then HREADY is the
# slave's own HREADYOUT, which is low. The slave with the term held at 1
# is proved equal to the RTL from reset inside adu_ahb_bus, which ties
# HREADY to HREADYOUT; with HREADY a free input they must differ.
OPEN_BUS_DIR  := $(BUILD)/open_bus
OPEN_BUS_CASE := tests/cases/open_bus

.PHONY: open-bus open-bus-fail-case

# Variant $(1) with top $(2) and the extra sources $(3)
define open_bus_job
	@rm -rf $(OPEN_BUS_DIR)/$(1)
	@mkdir -p $(OPEN_BUS_DIR)/$(1)/inputs
	@sed -f $(OPEN_BUS_CASE)/open_stuck.sed rtl/top/adu_ahb.sv > $(OPEN_BUS_DIR)/$(1)/adu_ahb.sv
	@! cmp -s rtl/top/adu_ahb.sv $(OPEN_BUS_DIR)/$(1)/adu_ahb.sv || { echo "open_stuck.sed changes nothing"; exit 1; }
	@gatesyn ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBERTY)) -o $(OPEN_BUS_DIR)/$(1)/inputs/reference.v \
	  $(SET_WINS_RTL) $(3) > $(OPEN_BUS_DIR)/$(1)/reference.log 2>&1 || { tail -n 20 $(OPEN_BUS_DIR)/$(1)/reference.log; exit 1; }
	@gatesyn --top $(2) $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads 2 --same-polarity \
	  -o $(OPEN_BUS_DIR)/$(1)/inputs/netlist.v $(filter-out %/adu_ahb.sv,$(SET_WINS_RTL)) \
	  $(OPEN_BUS_DIR)/$(1)/adu_ahb.sv $(3) > $(OPEN_BUS_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -n 20 $(OPEN_BUS_DIR)/$(1)/synth.log; exit 1; }
	@sed -e "s|@LIBERTY@|$(call equiv_yaml_list,$(EQUIV_LIBERTY))|" -e "s|'adu_ahb'|'$(2)'|" \
	  tools/set_wins.yaml > $(OPEN_BUS_DIR)/$(1)/job.yaml
	@cd $$(readlink -f $(OPEN_BUS_DIR)/$(1)) && status=0 ; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$? ; \
	  { grep -m1 'Verdict:' eqcheck.out || tail -n 5 eqcheck.out ; } | cut -c1-300 ; echo $$status > exit_status
endef

open-bus: $(SET_WINS_RTL) $(OPEN_BUS_CASE)/open_stuck.sed $(OPEN_BUS_CASE)/adu_ahb_bus.sv tools/set_wins.yaml
	$(call open_bus_job,tied,adu_ahb_bus,$(OPEN_BUS_CASE)/adu_ahb_bus.sv)
	@status=$$(cat $(OPEN_BUS_DIR)/tied/exit_status) ; \
	  if [ "$$status" -eq 0 ] ; then echo "open term held at 1 equal to the slave on its bus" ; \
	  else echo "eqcheck exit $$status on the bus with the open term held at 1, expected 0" ; exit 1 ; fi

open-bus-fail-case: $(SET_WINS_RTL) $(OPEN_BUS_CASE)/open_stuck.sed tools/set_wins.yaml
	$(call open_bus_job,free,adu_ahb,)
	@status=$$(cat $(OPEN_BUS_DIR)/free/exit_status) ; \
	  if [ "$$status" -eq 1 ] ; then echo "open term held at 1 with HREADY free: not equal, as expected" ; \
	  else echo "eqcheck exit $$status with HREADY free, expected 1" ; exit 1 ; fi
