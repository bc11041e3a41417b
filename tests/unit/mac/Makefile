# =============================================================================
# Makefile : mac_shell unit testbench
# =============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/mac/unit
RTL     := $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/mac/*.sv)
MODELS  := $(ROOT)/rtl/sim/ecp5/ODDRX1F.v $(ROOT)/rtl/sim/ecp5/IDDRX1F.v
VFLAGS  := --cc --exe --build -j 2 -Wall -Wno-fatal --timescale 1ns/1ps \
           --top-module mac_shell -CFLAGS "-std=c++17 -O2"

.PHONY: run build clean

run: build
	$(BUILD)/Vmac_shell

build: $(BUILD)/Vmac_shell

$(BUILD)/Vmac_shell: tb_mac.cpp $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -Mdir $(BUILD) $(RTL) $(MODELS) $(abspath tb_mac.cpp) -o Vmac_shell

clean:
	rm -rf $(BUILD)
