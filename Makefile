# ----------------------------------------------------------------------
# Makefile   Build, layout and sign-off of Selayar-ADU
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD       ?= build
THREADS     ?= 8
LEVELS      := adu_chan adu_top
PYTHON      ?= python3

export BUILD THREADS

# ----------------------------------------------------------------------
# Tool-specific rules
# ----------------------------------------------------------------------

include $(wildcard tools/*.mk)

# ----------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------

.PHONY: model
model:
	bash model/run.sh

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

.PHONY: lock signoff-quick signoff-early signoff

lock:
	signoff lock

signoff-quick:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench ; \
	done

signoff-early: place
	signoff run signoff/adu_chan.toml --early $(BUILD)/layout/adu_chan/placed.def
	signoff run signoff/adu_top.toml  --early $(BUILD)/layout/adu_top/placed.def

signoff: route
	signoff run signoff/adu_chan.toml
	signoff run signoff/adu_top.toml

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_checks.sh

.PHONY: help
help:
	@echo "make cells      approved cell list from the installed libraries"
	@echo "make synth      synthesis of both levels"
	@echo "make place      floorplan, scan and placement of both levels"
	@echo "make model      protocol models"
	@echo "make ci         the checks that CI runs"
	@echo "make signoff    every level to GDS and the whole sign-off"
