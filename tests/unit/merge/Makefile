# =============================================================================
# Makefile : merge unit and event sort testbenches
# =============================================================================

ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/merge/unit
RTL    := $(ROOT)/rtl/pkg/readout_pkg.sv $(ROOT)/rtl/merge/merge_fifo.sv \
          $(ROOT)/rtl/merge/merge_moments.sv $(ROOT)/rtl/merge/merge_unit.sv
VFLAGS := --cc --exe --build -j 2 -Wall -Wno-fatal -Wno-UNUSEDPARAM -O2 \
          -CFLAGS "-std=c++17 -O2" --top-module merge_unit -GTIMEOUT_CYCLES=2048

.PHONY: run

run:
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -Mdir $(BUILD)/merge_unit $(RTL) tb_merge.cpp -o tb_merge > $(BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/build.log; exit 1; }
	$(BUILD)/merge_unit/tb_merge | tee $(BUILD)/tb_merge.log
	grep -q ' 0 failed' $(BUILD)/tb_merge.log
