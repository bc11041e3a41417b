# =============================================================================
# Makefile : clock-crossing library testbench
# =============================================================================

BUILD ?= build
ROOT  := ../../..
RTL   := $(wildcard $(ROOT)/rtl/common/*.sv)

.PHONY: run faults

# Planted faults run first, so the last line is the testbench result.
run: faults
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -o $(BUILD)/tb_crossings.vvp tb_crossings.sv $(RTL)
	vvp -n $(BUILD)/tb_crossings.vvp | tee $(BUILD)/tb_crossings.log
	grep -q ' 0 failed' $(BUILD)/tb_crossings.log

faults:
	BUILD=$(BUILD) ./plant_faults.sh
