# ----------------------------------------------------------------------
# eco.mk   Patched copy of the RTL and testbench for the ECO
# ----------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources FORCE

eco-sources: $(ECO_SRC)/patches.txt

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
