# ----------------------------------------------------------------------
# eco.mk   Patched copy of the RTL and testbench for the ECO
# ----------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources FORCE

eco-sources: $(ECO_SRC)/patches.txt

# A step's .inputs file $(1) lists the sums of the files $(2) that it
# reads and is rewritten only when one of them changes, so that a step
# reruns on a change of content, not of date.
define content_inputs
$(1): $(filter $(BUILD)/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $$(@F) changed"; fi
endef

# The signature holds the name and content of every file in rtl/ and tb/
# and of every patch, so that only a real change rebuilds the copy.
$(ECO_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(ECO_PATCHES)'; find rtl tb -type f | LC_ALL=C sort | xargs sha256sum; \
	   $(if $(ECO_PATCHES),sha256sum $(ECO_PATCHES);) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patches apply in name order to a fresh copy, and the copy replaces the
# old one only when every hunk has applied exactly. Standard input is
# /dev/null so that patch cannot stop to ask for a file name.
$(ECO_SRC)/patches.txt: $(ECO_DIR)/inputs.sha
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -R rtl tb $(ECO_SRC).new/
	for file in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SRC).new -i $(CURDIR)/$$file < /dev/null || { echo "$$file does not apply"; exit 1; }; \
	done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	printf '%s\n' $(ECO_PATCHES) > $@

# ----------------------------------------------------------------------
# Testbench runs on the patched copy
# ----------------------------------------------------------------------

# Every run of make sim, with the simulation rules of make sim, on the
# patched RTL and testbench
ECO_SIM_DIR     := $(ECO_DIR)/sim
ECO_SIM_RESULTS := $(foreach name,$(SIM_NAMES),$(ECO_SIM_DIR)/runs/$(name).result)

.PHONY: eco-sim eco-sim-fail-case eco-sim-protocol-fail-case

$(ECO_SIM_DIR)/bench.f: $(ECO_SRC)/patches.txt $(SIM_DESIGN) $(SIM_CONFIG) tools/sim_files.py FORCE
	@mkdir -p $(@D)
	@$(sim_list_command) --bench --extra $(SIM_WATCH) \
	  --replace-folder rtl=$(ECO_SRC)/rtl --replace-folder tb=$(ECO_SRC)/tb --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach run,$(SIM_PLUSARGS),$(eval $(call sim_bench_run,$(run),$(ECO_SIM_DIR),$(ECO_SIM_DIR)/bench.f,eco )))

# The copy's file names stay the same when a patch changes, so each
# result also depends on the copy itself.
$(ECO_SIM_RESULTS): $(ECO_SRC)/patches.txt

eco-sim: $(ECO_SIM_RESULTS)
	@cat $^ | column -t | tee $(ECO_SIM_DIR)/summary.txt
	@failed=$$(grep -L ' PASS ' $^ || true) ; rm -f $$failed ; [ -z "$$failed" ]

# ----------------------------------------------------------------------
# Runs that must fail
# ----------------------------------------------------------------------

# A run is rejected when its result shows exit 1 and its log holds
# BENCH FAIL, no BENCH PASS and the expected error. $(1) is the folder,
# $(2) the run and $(3) the error. Each target removes its results
# afterwards, so that the next call runs them again.
eco_expect_failed = \
  log=$(1)/runs/$(2).log ; \
  grep -m 1 -E '$(3)' $$log || true ; \
  if grep -q ' FAIL exit 1 ' $(1)/runs/$(2).result && grep -q '^BENCH FAIL' $$log && \
     ! grep -q '^BENCH PASS' $$log && grep -qE '$(3)' $$log ; then \
    echo "$(2): failed as expected (exit 1, BENCH FAIL)" ; \
  else echo "$(2): not failed as expected, see $$log" ; bad=1 ; fi

# The patched testbench on the RTL without its patch: each run with new
# cases must fail with each case's own message.
ECO_OLD_DIR     := $(ECO_DIR)/sim_unpatched_rtl
ECO_OLD_RUNS    := +test=registers +test=reset_ctl +test=reset_fab +test=reset_both
ECO_OLD_RESULTS := $(foreach run,$(ECO_OLD_RUNS),$(ECO_OLD_DIR)/runs/$(call sim_name,$(run)).result)

$(ECO_OLD_DIR)/bench.f: $(ECO_SRC)/patches.txt $(SIM_DESIGN) $(SIM_CONFIG) tools/sim_files.py FORCE
	@mkdir -p $(@D)
	@$(sim_list_command) --bench --extra $(SIM_WATCH) --replace-folder tb=$(ECO_SRC)/tb --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach run,$(ECO_OLD_RUNS),$(eval $(call sim_bench_run,$(run),$(ECO_OLD_DIR),$(ECO_OLD_DIR)/bench.f,unpatched RTL )))
$(ECO_OLD_RESULTS): $(ECO_SRC)/patches.txt

eco-sim-fail-case: $(ECO_OLD_RESULTS)
	@bad=0 ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,AHB read ADU_ID: 41445502. expected 41445503) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS read after reset: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS write 00000001 after the unmapped transfers above: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS read after unmapped read 0000000c: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS read after unmapped write 0000000c: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS read after unmapped read 00007fff: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS read after unmapped write 00007fff: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS read after unmapped read 0000c000: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS read after unmapped write 0000c000: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS read after unmapped read 0000ffff: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS read after unmapped write 0000ffff: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS write fffffffe of bits 31:1 while clear: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS write 00000001 ahead of unmapped read 0000000c taken as it completes a clearing write: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS write 00000001 ahead of unmapped write 0000c000 taken in the cycle after a clearing write: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS write 00000001 ahead of an unmapped read: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),registers,ADU_STATUS read after unmapped read 0000000c in mid-traffic: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_ctl,ADU_STATUS read taken as ADU_ID completes after ctl_rst_n. refused clearing write: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_ctl,ADU_ID after ctl_rst_n: 41445502. expected 41445503) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_ctl,ADU_STATUS read after unmapped read 00007fff in mid-traffic: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_ctl,ADU_STATUS write fffffffe taken as ADU_ID completes after ctl_rst_n. set before it: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_ctl,ADU_STATUS read taken as ADU_ID completes after ctl_rst_n. unmapped write during it: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_ctl,ADU_STATUS read taken as ADU_ID completes after ctl_rst_n. refused transfers during it: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_fab,ADU_STATUS read ahead of fab_rst_n: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_fab,ADU_STATUS read taken at F \+ 0 after fab_rst_n. UNMAPPED set before it: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_fab,ADU_STATUS write ffffffff taken at F \+ 0 after fab_rst_n. UNMAPPED set before it: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_fab,ADU_STATUS read taken at F \+ 1 after fab_rst_n. UNMAPPED set before it: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_fab,ADU_STATUS write ffffffff taken at F \+ 1 after fab_rst_n. UNMAPPED set before it: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_both,ADU_STATUS read ahead of both resets: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_both,ADU_STATUS read taken as ADU_ID completes after ctl_rst_n. clearing write refused with fab_rst_n high: cycles) ; \
	  $(call eco_expect_failed,$(ECO_OLD_DIR),reset_both,ADU_STATUS read taken as ADU_ID completes after both resets. UNMAPPED set before them: cycles) ; \
	  rm -f $(ECO_OLD_RESULTS) ; [ $$bad -eq 0 ]

# The master's ERROR checks on the patched copy: the first ERROR cycle
# seen as a wait state, and a wait state seen as an ERROR cycle
ECO_FAULT_DIR     := $(ECO_DIR)/sim_faults
ECO_FAULT_RUNS    := +test=registers@+fault=error_short +test=registers@+fault=error_long
ECO_FAULT_RESULTS := $(foreach run,$(ECO_FAULT_RUNS),$(ECO_FAULT_DIR)/runs/$(call sim_name,$(run)).result)

$(foreach run,$(ECO_FAULT_RUNS),$(eval $(call sim_bench_run,$(run),$(ECO_FAULT_DIR),$(ECO_SIM_DIR)/bench.f,eco )))
$(ECO_FAULT_RESULTS): $(ECO_SRC)/patches.txt

eco-sim-protocol-fail-case: $(ECO_FAULT_RESULTS)
	@bad=0 ; \
	  $(call eco_expect_failed,$(ECO_FAULT_DIR),registers_faulterror_short,AHB: ERROR to [0-9a-f]+ without its first cycle) ; \
	  $(call eco_expect_failed,$(ECO_FAULT_DIR),registers_faulterror_long,AHB: first ERROR cycle to [0-9a-f]+ followed by hreadyout 0 hresp 0) ; \
	  rm -f $(ECO_FAULT_RESULTS) ; [ $$bad -eq 0 ]

# ----------------------------------------------------------------------
# Changed cones of the patched top
# ----------------------------------------------------------------------

# Every register, output and partition input of the patched top's netlist
# is proved against the release's netlist, and the fan-in cones of those
# that differ are listed for the layout. The partition is a black box
# whose pin directions come from its own synthesized netlist. Each copied
# cone stops at nets of the release's routed netlist proved equal to it,
# so that the routed logic behind them stays in use.
ECO_CONES_DIR   := $(ECO_DIR)/cones
ECO_CONES_TEST  := $(ECO_CONES_DIR)/selftest
ECO_CONES_CASES := tests/cases/eco
ECO_CONES_LIB   := $(KIT)/lib/NLDM

.PHONY: eco-cones eco-cones-selftest

$(eval $(call content_inputs,$(ECO_CONES_DIR)/cones.inputs,$(BUILD)/synth/adu_top/synth.v \
  $(ECO_DIR)/synth/adu_top/synth.v $(BUILD)/synth/adu_chan/synth.v $(BUILD)/layout/adu_top/final.v scripts/eco_cones.py))

$(ECO_CONES_DIR)/cones.tcl: $(ECO_CONES_DIR)/cones.inputs
	$(PYTHON) scripts/eco_cones.py --old $(BUILD)/synth/adu_top/synth.v \
	  --new $(ECO_DIR)/synth/adu_top/synth.v --top adu_top --liberty-dir $(ECO_CONES_LIB) \
	  --block adu_chan --block-pins $(BUILD)/synth/adu_chan/synth.v \
	  --cut-netlist $(BUILD)/layout/adu_top/final.v \
	  --out-tcl $@ --report $(ECO_CONES_DIR)/report.txt

eco-cones: $(ECO_CONES_DIR)/cones.tcl

# The small pair with one changed register must give the expected file,
# also when its copy stops at a net of the routed netlist (cut.v), and
# each bad input must end with exit 2, its own error and no Tcl file.
eco_cones_case = $(PYTHON) scripts/eco_cones.py --old $(ECO_CONES_CASES)/old.v --top eco_tiny \
  --liberty-dir $(ECO_CONES_LIB) --block eco_box --block-pins $(ECO_CONES_CASES)/box.v \
  --out-tcl $(ECO_CONES_TEST)/$(1).tcl --report $(ECO_CONES_TEST)/$(1).txt

# The patch pair keeps the old net of its changed register and ORs in a
# net of the cut netlist, which makes the copy smaller than the cone's own;
# a patch gate of the wrong function is bad input.
ECO_PATCH_CASES := tests/cases/eco_patch
eco_patch_case = $(PYTHON) scripts/eco_cones.py --old $(ECO_PATCH_CASES)/old.v --new $(ECO_PATCH_CASES)/new.v \
  --top eco_patch --liberty-dir $(ECO_CONES_LIB) --cut-netlist $(ECO_PATCH_CASES)/old.v --patch-endpoints \
  --out-tcl $(ECO_CONES_TEST)/$(1).tcl --report $(ECO_CONES_TEST)/$(1).txt

# The buffered pair's changed register reads a top input that the cut
# netlist buffers at its port, and a register output that repair has split
# with a slew buffer. The copy must read both buffers' outputs. A hold
# buffer on the chain sorts ahead of the slew buffer but does not count.
ECO_CUT_CASES := tests/cases/eco_cut

eco-cones-selftest:
	rm -rf $(ECO_CONES_TEST)
	mkdir -p $(ECO_CONES_TEST)
	for case in unknown_cell bad_function assign_expression renamed_register; do \
	  sed -f $(ECO_CONES_CASES)/$$case.sed $(ECO_CONES_CASES)/new.v > $(ECO_CONES_TEST)/$$case.v || exit 1; \
	done
	$(call eco_cones_case,pass) --new $(ECO_CONES_CASES)/new.v
	diff $(ECO_CONES_CASES)/expected.tcl $(ECO_CONES_TEST)/pass.tcl
	grep -x 'RESULT: 1 changed endpoints, 2 cells to add' $(ECO_CONES_TEST)/pass.txt
	echo 'source $(ECO_CONES_TEST)/pass.tcl; puts "eco_cells [llength $$eco_cells]"' | tclsh
	$(call eco_cones_case,renamed_allowed) --new $(ECO_CONES_TEST)/renamed_register.v \
	  --allow-removed u_ctl.hold --allow-new u_ctl.keep
	diff $(ECO_CONES_CASES)/expected_renamed.tcl $(ECO_CONES_TEST)/renamed_allowed.tcl
	$(call eco_cones_case,cut) --new $(ECO_CONES_CASES)/new.v --cut-netlist $(ECO_CONES_CASES)/cut.v
	diff $(ECO_CONES_CASES)/expected_cut.tcl $(ECO_CONES_TEST)/cut.tcl
	grep -x 'RESULT: 1 changed endpoints, 1 cells to add, 1 cut points' $(ECO_CONES_TEST)/cut.txt
	sed -f $(ECO_CONES_CASES)/cut_missing_register.sed $(ECO_CONES_CASES)/cut.v > $(ECO_CONES_TEST)/cut_missing_register.v
	bash scripts/expect_fail.sh 2 $(call eco_cones_case,cut_missing_register) --new $(ECO_CONES_CASES)/new.v \
	  --cut-netlist $(ECO_CONES_TEST)/cut_missing_register.v
	grep 'register u_ctl.flag is not in the cut netlist' $(ECO_CONES_TEST)/cut_missing_register.txt
	$(PYTHON) scripts/eco_cones.py --old $(ECO_CUT_CASES)/old.v --new $(ECO_CUT_CASES)/new.v --top eco_cut \
	  --liberty-dir $(ECO_CONES_LIB) --cut-netlist $(ECO_CUT_CASES)/cut.v \
	  --out-tcl $(ECO_CONES_TEST)/buffered.tcl --report $(ECO_CONES_TEST)/buffered.txt
	diff $(ECO_CUT_CASES)/expected.tcl $(ECO_CONES_TEST)/buffered.tcl
	grep -x 'RESULT: 1 changed endpoints, 1 cells to add, 1 cut points' $(ECO_CONES_TEST)/buffered.txt
	$(call eco_patch_case,patch) --inverter INVx2_ASAP7_75t_R
	diff $(ECO_PATCH_CASES)/expected.tcl $(ECO_CONES_TEST)/patch.tcl
	grep -E '^ +register u_ctl.hit +n_hit +or +n_ab +n_cde +2 +3$$' $(ECO_CONES_TEST)/patch.txt
	bash scripts/expect_fail.sh 2 $(call eco_patch_case,patch_wrong_gate) --inverter INVx2_ASAP7_75t_R \
	  --patch-nor NAND2x1_ASAP7_75t_R
	grep 'patch cell NAND2x1_ASAP7_75t_R is not a NOR gate' $(ECO_CONES_TEST)/patch_wrong_gate.txt
	bash scripts/expect_fail.sh 2 $(call eco_cones_case,unknown_cell) --new $(ECO_CONES_TEST)/unknown_cell.v
	grep 'unknown cell NOR2xp33_ASAP7_75t_X' $(ECO_CONES_TEST)/unknown_cell.txt
	bash scripts/expect_fail.sh 2 $(call eco_cones_case,bad_function) --new $(ECO_CONES_TEST)/bad_function.v \
	  --liberty $(ECO_CONES_CASES)/bad_function.lib
	grep 'cannot parse function' $(ECO_CONES_TEST)/bad_function.txt
	bash scripts/expect_fail.sh 2 $(call eco_cones_case,assign_expression) \
	  --new $(ECO_CONES_TEST)/assign_expression.v
	grep 'assign with an operator' $(ECO_CONES_TEST)/assign_expression.txt
	bash scripts/expect_fail.sh 2 $(call eco_cones_case,renamed_register) --new $(ECO_CONES_TEST)/renamed_register.v
	grep 'only in the old netlist: register u_ctl.hold' $(ECO_CONES_TEST)/renamed_register.txt
	bash scripts/expect_fail.sh 2 $(call eco_cones_case,undecided) --new $(ECO_CONES_CASES)/new.v --solver-rlimit 1
	grep 'register u_ctl.flag: undecided' $(ECO_CONES_TEST)/undecided.txt
	for case in unknown_cell bad_function assign_expression renamed_register undecided cut_missing_register \
	    patch_wrong_gate; do \
	  [ ! -e $(ECO_CONES_TEST)/$$case.tcl ] || { echo "$$case left a Tcl file"; exit 1; }; \
	done

# ----------------------------------------------------------------------
# Changed cones on the spare cells of the base
# ----------------------------------------------------------------------

# The cones come from the synthesis onto the spare mix, so every copied
# cell is of a kind that a spare can serve. A cut net of the opposite
# polarity takes an inverter of the mix. Each cell then goes to a free
# spare near its connections in the routed base, within the reach below
# (two pitches of the band's groups).
ECO_SPARES_DIR    := $(ECO_DIR)/spares
ECO_SPARES_TEST   := $(ECO_SPARES_DIR)/selftest
ECO_SPARES_CASES  := tests/cases/eco_spares
ECO_SPARES_REACH  := 56.0
ECO_NEW_REGISTERS := u_ahb.unmapped

.PHONY: eco-spares eco-spares-selftest

$(eval $(call content_inputs,$(ECO_SPARES_DIR)/cones.inputs,$(BUILD)/synth/adu_top/synth.v \
  $(ECO_DIR)/synth_spares/adu_top/synth.v $(BUILD)/synth/adu_chan/synth.v $(BUILD)/layout/adu_top/final.v \
  scripts/eco_cones.py))

$(ECO_SPARES_DIR)/cones.tcl: $(ECO_SPARES_DIR)/cones.inputs
	$(PYTHON) scripts/eco_cones.py --old $(BUILD)/synth/adu_top/synth.v \
	  --new $(ECO_DIR)/synth_spares/adu_top/synth.v --top adu_top --liberty-dir $(ECO_CONES_LIB) \
	  --block adu_chan --block-pins $(BUILD)/synth/adu_chan/synth.v \
	  --cut-netlist $(BUILD)/layout/adu_top/final.v --inverter INVx2_ASAP7_75t_R --patch-endpoints \
	  $(addprefix --allow-new ,$(ECO_NEW_REGISTERS)) --out-tcl $@ --report $(@D)/cones_report.txt

$(eval $(call content_inputs,$(ECO_SPARES_DIR)/spares.inputs,$(ECO_SPARES_DIR)/cones.tcl \
  $(BUILD)/layout/adu_top/final.def $(CHAN_DIR)/adu_chan.lef scripts/eco_spares.py scripts/eco_cones.py))

$(ECO_SPARES_DIR)/spares.tcl: $(ECO_SPARES_DIR)/spares.inputs
	$(PYTHON) scripts/eco_spares.py --cones $(ECO_SPARES_DIR)/cones.tcl --def $(BUILD)/layout/adu_top/final.def \
	  $(foreach lef,$(KIT_CELL_LEFS) $(CHAN_DIR)/adu_chan.lef,--lef $(lef)) --liberty-dir $(ECO_CONES_LIB) \
	  --reach $(ECO_SPARES_REACH) --out-tcl $@ --report $(@D)/report.txt

eco-spares: $(ECO_SPARES_DIR)/spares.tcl

# The tiny base has one register-interface group and one far band group.
# Its cones must map onto the near group with a NOR3 and an OAI22 as
# NOR2, one more NOR2 must give no fit, and a net missing from the DEF
# is bad input. No failed case may leave a Tcl file.
eco_spares_case = $(PYTHON) scripts/eco_spares.py --def $(ECO_SPARES_CASES)/tiny.def \
  $(foreach lef,$(KIT_CELL_LEFS),--lef $(lef)) --liberty-dir $(ECO_CONES_LIB) \
  --out-tcl $(ECO_SPARES_TEST)/$(1).tcl --report $(ECO_SPARES_TEST)/$(1).txt

eco-spares-selftest:
	rm -rf $(ECO_SPARES_TEST)
	mkdir -p $(ECO_SPARES_TEST)
	for case in no_fit unknown_net; do \
	  sed -f $(ECO_SPARES_CASES)/$$case.sed $(ECO_SPARES_CASES)/cones.tcl > $(ECO_SPARES_TEST)/$$case.cones.tcl || exit 1; \
	done
	$(call eco_spares_case,pass) --cones $(ECO_SPARES_CASES)/cones.tcl
	diff $(ECO_SPARES_CASES)/expected.tcl $(ECO_SPARES_TEST)/pass.tcl
	grep -x 'RESULT: FIT, 6 cells on spares, longest connection 11.9 um' $(ECO_SPARES_TEST)/pass.txt
	echo 'source $(ECO_SPARES_TEST)/pass.tcl; puts "cells [llength $$eco_spare_cells]"' | tclsh
	bash scripts/expect_fail.sh 1 $(call eco_spares_case,no_fit) --cones $(ECO_SPARES_TEST)/no_fit.cones.tcl
	grep 'NOR2: 4 cells and 3 free spares that can serve them, so _15_ has none' $(ECO_SPARES_TEST)/no_fit.txt
	grep -x 'RESULT: NO FIT, 6 of 7 cells on spares within reach' $(ECO_SPARES_TEST)/no_fit.txt
	bash scripts/expect_fail.sh 2 $(call eco_spares_case,unknown_net) --cones $(ECO_SPARES_TEST)/unknown_net.cones.tcl
	grep 'net net9 is not in the DEF' $(ECO_SPARES_TEST)/unknown_net.txt
	for case in no_fit unknown_net; do \
	  [ ! -e $(ECO_SPARES_TEST)/$$case.tcl ] || { echo "$$case left a Tcl file"; exit 1; }; \
	done

# ----------------------------------------------------------------------
# Held nets and spliced routes
# ----------------------------------------------------------------------

# The tiny DEF pair loses a pin on one net, adds one to another and adds a
# net: the changed list, the scratch DEF (the held net's shapes, with a
# non-default width, a taper and a patch) and the spliced DEF must match
# the expected files. A diagonal segment, a net missing from the DEF and a
# routed net with other pins are bad input.
ECO_ROUTE_CASES := tests/cases/eco_route
ECO_ROUTE_TEST  := $(ECO_DIR)/route_selftest
eco_route_def    = $(PYTHON) scripts/eco_route_def.py

.PHONY: eco-route-selftest
eco-route-selftest:
	rm -rf $(ECO_ROUTE_TEST)
	mkdir -p $(ECO_ROUTE_TEST)
	$(eco_route_def) changed --start $(ECO_ROUTE_CASES)/start.def --def $(ECO_ROUTE_CASES)/patched.def \
	  --out $(ECO_ROUTE_TEST)/nets.txt
	diff <(grep -v '^#' $(ECO_ROUTE_TEST)/nets.txt) $(ECO_ROUTE_CASES)/nets.txt
	$(eco_route_def) hold --def $(ECO_ROUTE_CASES)/patched.def --nets $(ECO_ROUTE_CASES)/nets.txt \
	  --lef $(KIT_TECH_LEF) --out $(ECO_ROUTE_TEST)/scratch.def
	diff $(ECO_ROUTE_CASES)/expected_scratch.def $(ECO_ROUTE_TEST)/scratch.def
	$(eco_route_def) splice --def $(ECO_ROUTE_CASES)/patched.def --routed $(ECO_ROUTE_CASES)/scratch_routed.def \
	  --nets $(ECO_ROUTE_CASES)/nets.txt --out $(ECO_ROUTE_TEST)/spliced.def
	diff $(ECO_ROUTE_CASES)/expected_spliced.def $(ECO_ROUTE_TEST)/spliced.def
	sed -f $(ECO_ROUTE_CASES)/diagonal.sed $(ECO_ROUTE_CASES)/patched.def > $(ECO_ROUTE_TEST)/diagonal.def
	bash scripts/expect_fail.sh 2 $(eco_route_def) hold --def $(ECO_ROUTE_TEST)/diagonal.def \
	  --nets $(ECO_ROUTE_CASES)/nets.txt --lef $(KIT_TECH_LEF) --out $(ECO_ROUTE_TEST)/diagonal_out.def \
	  2> $(ECO_ROUTE_TEST)/diagonal.log
	grep 'net b: diagonal segment (2000 4000) (2500 4100)' $(ECO_ROUTE_TEST)/diagonal.log
	printf 'a\nmissing\n' > $(ECO_ROUTE_TEST)/missing.txt
	bash scripts/expect_fail.sh 2 $(eco_route_def) hold --def $(ECO_ROUTE_CASES)/patched.def \
	  --nets $(ECO_ROUTE_TEST)/missing.txt --lef $(KIT_TECH_LEF) --out $(ECO_ROUTE_TEST)/missing_out.def \
	  2> $(ECO_ROUTE_TEST)/missing.log
	grep 'listed nets not in the DEF: missing' $(ECO_ROUTE_TEST)/missing.log
	sed -f $(ECO_ROUTE_CASES)/other_pins.sed $(ECO_ROUTE_CASES)/patched.def > $(ECO_ROUTE_TEST)/other_pins.def
	bash scripts/expect_fail.sh 2 $(eco_route_def) splice --def $(ECO_ROUTE_TEST)/other_pins.def \
	  --routed $(ECO_ROUTE_CASES)/scratch_routed.def --nets $(ECO_ROUTE_CASES)/nets.txt \
	  --out $(ECO_ROUTE_TEST)/other_pins_out.def 2> $(ECO_ROUTE_TEST)/other_pins.log
	grep 'net d has other connections' $(ECO_ROUTE_TEST)/other_pins.log
	for case in diagonal missing other_pins; do \
	  [ ! -e $(ECO_ROUTE_TEST)/$${case}_out.def ] || { echo "$$case left an output"; exit 1; }; \
	done

# ----------------------------------------------------------------------
# The project's own checks on the ECO'd top
# ----------------------------------------------------------------------

# The same checks as own-checks, on the ECO'd top and the release's
# partition. Flat timing writes into a folder of its own, and the scan
# shift runs the top's chains through the ECO'd netlist.
ECO_ROUTED := $(ECO_DIR)/layout/adu_top

.PHONY: eco-own-checks
eco-own-checks: eco-layout eco-equiv cells
	$(PYTHON) scripts/check_flow_results.py adu_top --dir $(ECO_ROUTED)
	$(PYTHON) scripts/cell_report.py $(ECO_ROUTED)/final.def --approved $(BUILD)/cells/approved.txt \
	  --block adu_chan --report $(ECO_ROUTED)/final_cell_report.txt
	CHECK_LEVEL=adu_top CHECK_DEF=$(ECO_ROUTED)/final.def CHECK_LEFS=$(BUILD)/layout/adu_chan/adu_chan.lef \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl
	$(PYTHON) scripts/check_spares.py adu_top $(ECO_ROUTED)/final.def $(SPARES_LEFS) \
	  --lef $(BUILD)/layout/adu_chan/adu_chan.lef --eco --report $(ECO_ROUTED)/spares.txt
	$(MAKE) flat-timing flat-timing-shift FLAT_DIR=$(ECO_DIR)/flat \
	  FLAT_NETLIST_adu_top=$(ECO_ROUTED)/final.v FLAT_SPEF_adu_top=$(ECO_ROUTED)/final.spef
	$(MAKE) scan-shift-top SCAN_NETLIST_adu_chan=$(BUILD)/layout/adu_chan/final.v \
	  SCAN_NETLIST_adu_top=$(ECO_ROUTED)/final.v

# ----------------------------------------------------------------------
# Views of the ECO'd top
# ----------------------------------------------------------------------

# The hand-off set of the ECO'd top, as make views gives it for the
# release levels, in a folder of its own: GDS, LEF, timing models, routed
# netlist, SPEF under each corner's name and the standalone SDC of each
# mode, read back against its mode file before the manifest is written.
ECO_VIEWS := $(ECO_DIR)/views/adu_top
ECO_SDC   := $(ECO_DIR)/sdc/adu_top

ECO_VIEW_LIST = $(ECO_ROUTED)/final.gds:final.gds $(ECO_ROUTED)/adu_top.lef:adu_top.lef \
  $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(ECO_ROUTED)/$(call model_name,adu_top,$(mode),$(corner)).lib:$(call model_name,adu_top,$(mode),$(corner)).lib)) \
  $(ECO_ROUTED)/final.v:final.v \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_ROUTED)/final.spef:adu_top_$(corner).spef) \
  $(foreach mode,$(SDC_MODES),$(ECO_SDC)/adu_top_$(mode).sdc:adu_top_$(mode).sdc)

define eco_sdc
$(call content_inputs,$(ECO_SDC)/adu_top_$(1).inputs,$(ECO_ROUTED)/final.v $(ECO_ROUTED)/final.spef \
  $(CHAN_DIR)/adu_chan.lef constraints/adu_top_$(1).sdc scripts/write_sdc.tcl $(SDC_LOAD))

$(ECO_SDC)/adu_top_$(1).sdc: $(ECO_SDC)/adu_top_$(1).inputs
	@echo "sdc write ECO'd adu_top $(1)"
	@$$(call sdc_env,adu_top,$(ECO_ROUTED)/final.v,$(ECO_ROUTED)/final.spef,$(ECO_ROUTED)/final.spef,$(CHAN_DIR)) \
	  SDC_FILE=constraints/adu_top_$(1).sdc SDC_MODE=$(1) SDC_OUT=$$@ \
	  $$(SDC_RUN) -threads $$(SDC_THREADS) scripts/write_sdc.tcl > $$(@:.sdc=.log) 2>&1 || \
	  { tail -n 20 $$(@:.sdc=.log); exit 1; }
endef

$(foreach mode,$(SDC_MODES),$(eval $(call eco_sdc,$(mode))))

eco_delivered = $(call sdc_env,adu_top,$(ECO_VIEWS)/final.v,$(ECO_VIEWS)/adu_top_slow.spef,$(ECO_VIEWS)/adu_top_fast.spef,$(VIEWS_DIR)/adu_chan)

$(ECO_SDC)/adu_top_%.compare: $(VIEWS_DIR)/adu_chan/manifest.txt eco-view-files scripts/sdc_slacks.tcl scripts/compare_sdc.tcl
	@$(eco_delivered) SDC_FILE=constraints/adu_top_$*.sdc SDC_SLACKS=$(ECO_SDC)/$*_mode.slacks \
	  $(SDC_RUN) -threads $(SDC_THREADS) scripts/sdc_slacks.tcl > $(ECO_SDC)/$*_mode.log 2>&1 || \
	  { tail -n 20 $(ECO_SDC)/$*_mode.log; exit 1; }
	@$(eco_delivered) SDC_FILE=$(ECO_VIEWS)/adu_top_$*.sdc SDC_SLACKS=$(ECO_SDC)/$*_delivered.slacks \
	  $(SDC_RUN) -threads $(SDC_THREADS) scripts/sdc_slacks.tcl > $(ECO_SDC)/$*_delivered.log 2>&1 || \
	  { tail -n 20 $(ECO_SDC)/$*_delivered.log; exit 1; }
	@tclsh scripts/compare_sdc.tcl "ECO'd adu_top $*" $(ECO_SDC)/$*_mode.log $(ECO_SDC)/$*_mode.slacks \
	  $(ECO_SDC)/$*_delivered.log $(ECO_SDC)/$*_delivered.slacks $@.part
	@mv $@.part $@

.PHONY: eco-views eco-view-files
eco-view-files: eco-layout eco-gds eco-models $(foreach mode,$(SDC_MODES),$(ECO_SDC)/adu_top_$(mode).sdc)
	@mkdir -p $(ECO_VIEWS)
	@for view in $(ECO_VIEW_LIST); do \
	  source=$${view%%:*}; file=$(ECO_VIEWS)/$${view##*:}; \
	  cmp -s $$source $$file || { cp $$source $$file.part && mv $$file.part $$file && echo "view eco/adu_top/$${file##*/} updated"; }; \
	done

eco-views: eco-view-files $(foreach mode,$(SDC_MODES),$(ECO_SDC)/adu_top_$(mode).compare)
	@{ printf '%-10s %s\n' level "adu_top after the release 1.3 metal-only change" run '$(VIEWS_RUN)' \
	    commit "$$(git rev-parse HEAD 2>/dev/null || echo unknown)" \
	    start "$(BUILD)/layout/adu_top/final.odb, the routed base top" ; echo ; \
	  printf '%-26s %-32s %12s  %s\n' view md5 bytes source; \
	  for view in $(ECO_VIEW_LIST); do \
	    source=$${view%%:*}; name=$${view##*:}; \
	    printf '%-26s %-32s %12s  %s\n' $$name $$(md5sum < $(ECO_VIEWS)/$$name | cut -c1-32) \
	      $$(stat -c %s $(ECO_VIEWS)/$$name) $$source; \
	  done; } > $(ECO_VIEWS)/manifest.txt
	@echo "views of the ECO'd top in $(ECO_VIEWS)"

views: eco-views


# ----------------------------------------------------------------------
# Picture of the ECO'd top for its run record
# ----------------------------------------------------------------------

# The picture spans the die exactly, so that each spare that the change
# uses can be ringed on it.
$(eval $(call content_inputs,$(ECO_ROUTED)/final_png.inputs,$(ECO_ROUTED)/final.def $(ECO_ROUTED)/connect.used \
  $(CHAN_DIR)/adu_chan.lef scripts/layout_image.tcl scripts/mark_cells.py))

$(ECO_ROUTED)/final.png: $(ECO_ROUTED)/final_png.inputs
	IMAGE_DEF=$(ECO_ROUTED)/final.def IMAGE_PNG=$(ECO_ROUTED)/final_plain.png IMAGE_SUPPLY=0 \
	  IMAGE_LEFS="$(BUILD)/layout/adu_chan/adu_chan.lef" IMAGE_DIE_AREA=1 IMAGE_RESOLUTION=0.2 \
	  $(OPENROAD_RUN) -log $(@:.png=.image.log) scripts/layout_image.tcl > /dev/null
	$(PYTHON) scripts/mark_cells.py --def $(ECO_ROUTED)/final.def --cells $(ECO_ROUTED)/connect.used \
	  --image $(ECO_ROUTED)/final_plain.png --out $@


.PHONY: eco-run-images
eco-run-images: $(ECO_ROUTED)/final.png
	convert $< -resize 1408x -colors 32 -strip runs/img/adu_top_eco_routed.png

run-images: eco-run-images
