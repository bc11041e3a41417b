# =============================================================================
# Makefile : build, test and implementation entry points
# =============================================================================

SHELL   := /bin/bash
BUILD   ?= build
VARIANT ?= counting
SEED    ?= 1
JOBS    ?= 4

# -- sources
PACKAGE      := rtl/pkg/readout_pkg.sv
RTL_SHARED   := $(filter-out $(PACKAGE),$(sort $(shell find rtl -name '*.sv' -not -path 'rtl/sim/*' -not -path 'rtl/variant/*')))
RTL_VARIANT   = $(sort $(shell find rtl/variant/$(VARIANT) -name '*.sv'))
RTL           = $(PACKAGE) $(RTL_SHARED) $(RTL_VARIANT)
# the out-of-context wrappers of the two variant cores are linted beside the image
OOC_RTL       = $(PACKAGE) $(RTL_SHARED)
ECP5_BB       = $(shell yosys-config --datdir)/ecp5/cells_bb.v
SIM_MODELS   := $(sort $(wildcard rtl/sim/ecp5/*.v))
export RTL

.PHONY: all test docs faults shell-demo lint model-test unit-test tb synth pack full shell-map shell-map-candidates ooc model release clean

all: test

# -- continuous integration
test: lint docs model-test unit-test tb faults shell-demo synth pack
	$(MAKE) synth pack VARIANT=event
	@echo "make test: all stages passed"

lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --top-module camera_top -Mdir $(BUILD)/lint \
	  flow/lint.vlt $(RTL) $(ECP5_BB)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module event_core -Mdir $(BUILD)/lint_event_core \
	  flow/lint.vlt $(OOC_RTL) rtl/variant/event/*.sv flow/ooc/event_core.sv $(ECP5_BB)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module sram_accumulator -Mdir $(BUILD)/lint_sram_accumulator \
	  flow/lint.vlt $(filter-out rtl/sram/sram_pads.sv,$(OOC_RTL)) tests/unit/sram/ooc_pads.sv \
	  rtl/variant/counting/*.sv flow/ooc/sram_accumulator.sv $(ECP5_BB)
	@echo "lint: 3 passed, 0 failed"

docs:
	python3 flow/check_docs.py

model-test:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

unit-test:
	flow/run_unit_tests.sh $(BUILD)/unit

tb:
	$(MAKE) -C tests/tb run BUILD=$(abspath $(BUILD))/tb VARIANT=$(VARIANT)
	$(MAKE) -C tests/tb run BUILD=$(abspath $(BUILD))/tb_event VARIANT=event

faults:
	flow/faults/run.sh $(BUILD)/faults

shell-demo:
	flow/shell_lock_demo.sh $(BUILD)/shell_lock_demo

# own registers: each stripe channel's hit level (12 bits), threshold (12),
# reset and first and last column flags (216 in all), the register file's write
# data to the variant core (32) and to the flash (32), the four copies of the
# last stage of sys_reset, the twelve of stripe_reset, the image's register
# of the variant core's reset and the copy of the packet port's ready
synth:
	OWN_REGISTER_BITS=298 flow/synth.sh $(VARIANT) $(BUILD)/$(VARIANT)

pack: synth
	flow/pack.sh $(VARIANT) $(BUILD)/$(VARIANT)

# -- implementation, outside continuous integration
# The image is synthesized around the separately synthesized shell, and the
# committed shell placement is applied when it exists (LOCK_SHELL=0 leaves the
# shell free, to make a new map with `make shell-map RUN=...`). Each channel's
# multipliers and block RAMs are held in the channel's box and its logic is
# free (FLOORPLAN=1 FLOORPLAN_KINDS="MULT18X18D DP16KD"), which legalised on
# every seed tried since 4e2c108; with every cell of a channel held
# (FLOORPLAN_KINDS empty) the boxes legalised on few seeds, and FLOORPLAN=0
# leaves the channels free. SYS_FLOORPLAN=1 adds the sys boxes, with which no
# placement has legalised; SHELL_FLOORPLAN=1 holds the MAC's block RAMs by the
# PHY pins, for a placement that a new shell map is taken from.
# MERGE_FLOORPLAN=1, the default, holds the merge unit's and the seam
# estimator's multipliers under the merge logic, as in the runs of 6af9c97.
# VARIANT_FLOORPLAN=1, the default, holds the variant core's two block RAMs in
# the block RAM row by the SRAM pins, right of centre.
FLOORPLAN  ?= 1
SYS_FLOORPLAN ?= 0
SHELL_FLOORPLAN ?= 0
MERGE_FLOORPLAN ?= 1
VARIANT_FLOORPLAN ?= 1
export SYS_FLOORPLAN SHELL_FLOORPLAN MERGE_FLOORPLAN VARIANT_FLOORPLAN
FLOORPLAN_KINDS ?= MULT18X18D DP16KD
export FLOORPLAN_KINDS
LOCK_SHELL ?= 1
SHELL_MAP  ?= $(if $(filter 1,$(LOCK_SHELL)),$(wildcard constraints/shell_placement.json))

full:
	flow/synth_joined.sh $(VARIANT) $(BUILD)/$(VARIANT)
	FLOORPLAN=$(FLOORPLAN) SHELL_MAP=$(SHELL_MAP) flow/place_route.sh $(VARIANT) $(BUILD)/$(VARIANT) $(SEED)

shell-map-candidates:
	flow/shell_map_candidates.sh $(BUILD)/shell_map

shell-map:
	test -f "$(RUN)/routed.json" -o -f "$(RUN)/placed.json"
	python3 flow/export_shell_placement.py $(firstword $(wildcard $(RUN)/routed.json $(RUN)/placed.json)) \
	  constraints/shell_placement.json shell. \
	  "$(NOTE)"

ooc:
	flow/ooc_units.sh $(BUILD)/ooc

model:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C murphi model BUILD=$(abspath $(BUILD))/murphi
	$(MAKE) -C tests/unit/mac model BUILD=$(abspath $(BUILD))/unit/mac

# The release routes each image on the committed seed (first) and three others,
# fixed here before the run, and checks that both images' shell netlist is the
# one the committed map was taken from.
RELEASE_SEEDS := 1 2 3 4
SHELL_SHA256  := 040ad04bae7094d8dca5e3d3400d5458947f0080b6133a460043b6ae1e53bc01

release:
	FLOORPLAN=$(FLOORPLAN) RELEASE_SEEDS="$(RELEASE_SEEDS)" SHELL_SHA256=$(SHELL_SHA256) \
	  flow/release.sh $(BUILD)/release

# -- flash images beside the golden image, from stand-in images unless
#    GOLDEN_BIT, COUNTING_BIT and EVENT_BIT name bitstreams
.PHONY: flash-images
flash-images:
	GOLDEN_BIT=$(GOLDEN_BIT) COUNTING_BIT=$(COUNTING_BIT) EVENT_BIT=$(EVENT_BIT) \
	  flow/flash_images.sh $(BUILD)/flash_images

clean:
	rm -rf $(BUILD)/*
