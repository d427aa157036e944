# Ersekujvar-L3 quadrant
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include formal/formal.mk
include tb/tb.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include flow/signoff.mk

.PHONY: help
help:
	@echo "targets: ci sim model checks slice-place quadrant-place signoff handoff clean"

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
