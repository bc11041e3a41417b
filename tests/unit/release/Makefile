# =============================================================================
# Makefile : release rule on run tables
# =============================================================================

SHELL := /bin/bash
BUILD ?= build
ROOT  := $(abspath ../../..)
CASES := $(ROOT)/tests/cases/release_rule

.PHONY: run

run:
	mkdir -p $(BUILD)
	./check.sh $(ROOT) $(CASES) $(BUILD)
