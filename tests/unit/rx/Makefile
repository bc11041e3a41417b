# =============================================================================
# Makefile : receiver and stripe sequencer testbench
# =============================================================================

ROOT      := ../../..
BUILD     ?= $(ROOT)/build/rx/unit
SCENARIOS := basic delay errors stop stagger resets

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

.PHONY: run lint mutants print-sources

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
