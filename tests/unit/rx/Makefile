# =============================================================================
# Makefile : receiver and stripe sequencer testbench
# =============================================================================

ROOT      := ../../..
BUILD     ?= $(ROOT)/build/rx/unit
SCENARIOS := basic delay errors stop stagger resets acquire backlog

SOURCES := tb_rx.sv \
           $(ROOT)/rtl/pkg/readout_pkg.sv \
           $(ROOT)/rtl/common/reset_sync.sv \
           $(ROOT)/rtl/common/gray_sync.sv \
           $(ROOT)/rtl/common/sync_2ff.sv \
           $(wildcard $(ROOT)/rtl/rx/*.sv) \
           $(ROOT)/rtl/pipeline/stripe_sequencer.sv \
           $(ROOT)/rtl/sim/ecp5/IDDRX2F.v \
           $(ROOT)/rtl/sim/ecp5/ECLKSYNCB.v \
           $(ROOT)/rtl/sim/ecp5/CLKDIVF.v \
           $(ROOT)/rtl/sim/ecp5/DELAYF.v

.PHONY: run lint mutants print-sources probe

# -- scenarios, two at a time
run:
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb.vvp $(SOURCES)
	$(MAKE) --no-print-directory -j2 $(SCENARIOS:%=$(BUILD)/%.log)
	@./summary.sh $(BUILD) $(SCENARIOS)

$(BUILD)/%.log: FORCE
	-timeout 1800 vvp -n $(BUILD)/tb.vvp +scenario=$* > $@ 2>&1

FORCE:

# -- lint, package constants excepted
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ps/1ps \
	  --top-module sensor_receiver $(filter-out tb_rx.sv $(ROOT)/rtl/pipeline/%,$(SOURCES))
	verilator --lint-only -Wall -Wno-UNUSEDPARAM \
	  --top-module stripe_sequencer $(ROOT)/rtl/pkg/readout_pkg.sv $(ROOT)/rtl/pipeline/stripe_sequencer.sv

# -- planted faults, each must fail its scenario
mutants:
	./mutants.sh $(BUILD)/mutants

print-sources:
	@echo $(SOURCES)

# -- one receiver with its pads through place and route
probe:
	@mkdir -p $(BUILD)/probe
	yosys -q -l $(BUILD)/probe/synth.log -p "read_slang --top pnr_probe pnr_probe.sv \
	  $(filter-out tb_rx.sv $(ROOT)/rtl/pipeline/% $(ROOT)/rtl/sim/%,$(SOURCES)) \
	  $$(yosys-config --datdir)/ecp5/cells_bb.v; \
	  synth_ecp5 -nowidelut -top pnr_probe -json $(BUILD)/probe/probe.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --json $(BUILD)/probe/probe.json \
	  --lpf pnr_probe.lpf --textcfg $(BUILD)/probe/probe.config --log $(BUILD)/probe/nextpnr.log --quiet
	grep 'Max frequency' $(BUILD)/probe/nextpnr.log | tail -n 3
