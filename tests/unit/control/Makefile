# =============================================================================
# Makefile : control testbench
# =============================================================================

BUILD ?= build

.PHONY: run

run:
	BUILD=$(BUILD) ./run.sh
