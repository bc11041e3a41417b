# =============================================================================
# Makefile : top-level testbench of camera_top
# =============================================================================

SHELL   := /bin/bash
ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/tb
VARIANT ?= counting
JOBS    ?= 4
BUILD_JOBS ?= 2

# Reduced fraction height of the counting build, sensor rows 0 to 15. The event
# core sizes its ring from the same parameter (512 entries a line), so the event
# build takes 4 lines, a ring of 2048 entries that a dose burst fills in about
# 0.4 ms. EVENT_LINES=2048 gives the image's ring of 2^20 entries.
EVENT_LINES ?= 4
FRACTION_LINES := $(if $(filter event,$(VARIANT)),$(EVENT_LINES),32)

# -- sources
PACKAGES := $(ROOT)/rtl/pkg/readout_pkg.sv $(ROOT)/rtl/sram/sram_config_pkg.sv
RTL      := $(PACKAGES) \
            $(filter-out $(PACKAGES),$(sort $(shell find $(ROOT)/rtl -name '*.sv' -not -path '*/rtl/sim/*' -not -path '*/rtl/variant/*'))) \
            $(sort $(shell find $(ROOT)/rtl/variant/$(VARIANT) -name '*.sv'))
MODELS   := $(sort $(wildcard $(ROOT)/rtl/sim/ecp5/*.v))
BENCH_SV := $(abspath tb_top.sv zbt_sram.sv)
BENCH_CC := $(abspath harness.cpp bench.cpp)
ALL_CASES   := $(wildcard $(ROOT)/tests/cases/*.txt)
EVENT_CASES := $(filter-out $(ROOT)/tests/cases/event_full_size_%, \
                 $(filter $(ROOT)/tests/cases/event_%,$(ALL_CASES)))
CASES       := $(sort $(if $(filter event,$(VARIANT)),$(EVENT_CASES), \
                 $(filter-out $(ROOT)/tests/cases/counting_% $(ROOT)/tests/cases/event_%,$(ALL_CASES))))
LIBRARY  := $(BUILD)/model/libreadout_model.a

# configuration flash, sensor SPI and PROGRAMN on the board
BENCH_SV += $(abspath spi_nor_flash.sv sensor_spi_target.sv)
BENCH_CC += $(abspath field_update.cpp)

VFLAGS := --cc --exe --timing -O2 --timescale 1ps/1ps --top-module tb_top \
          -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
          -GFRACTION_LINES=$(FRACTION_LINES) \
          -CFLAGS "-std=c++17 -I$(ROOT)/model/include -DTB_FRACTION_LINES=$(FRACTION_LINES)" \
          -LDFLAGS "$(LIBRARY)"

# The fast path and the harness are compiled at -O2 and the once-run
# initialisation at -O0, which saves about a minute of build.
CXX_OPT := OPT_FAST=-O2 OPT_GLOBAL=-O2 OPT_SLOW=-O0

.PHONY: run build smoke coverage faults netlist-smoke models full-ring clean

run: $(BUILD)/obj/Vtb_top
	./run_cases.sh $(BUILD)/obj/Vtb_top $(BUILD)/cases $(JOBS) $(CASES)

build: $(BUILD)/obj/Vtb_top

$(LIBRARY): $(wildcard $(ROOT)/model/src/*.cpp $(ROOT)/model/include/*.hpp)
	$(MAKE) -C $(ROOT)/model lib BUILD=$(BUILD)/model

# Verilation depends on the RTL only, so a change of the harness recompiles the
# harness alone.
$(BUILD)/obj/Vtb_top.mk: $(RTL) $(MODELS) $(BENCH_SV)
	mkdir -p $(BUILD)/obj
	verilator $(VFLAGS) -Mdir $(BUILD)/obj $(RTL) $(MODELS) $(BENCH_SV) $(BENCH_CC) -o Vtb_top

$(BUILD)/obj/Vtb_top: $(BUILD)/obj/Vtb_top.mk $(LIBRARY) $(BENCH_CC) bench.hpp
	$(MAKE) -C $(BUILD)/obj -f Vtb_top.mk -j $(BUILD_JOBS) $(CXX_OPT)

# -- line coverage of the RTL over every case
coverage: $(LIBRARY) $(RTL) $(MODELS) $(BENCH_SV) $(BENCH_CC)
	mkdir -p $(BUILD)/coverage/obj
	verilator $(VFLAGS) --coverage-line -Mdir $(BUILD)/coverage/obj $(RTL) $(MODELS) $(BENCH_SV) $(BENCH_CC) -o Vtb_top
	$(MAKE) -C $(BUILD)/coverage/obj -f Vtb_top.mk -j $(BUILD_JOBS) $(CXX_OPT)
	-COVERAGE_DIR=$(BUILD)/coverage/data ./run_cases.sh $(BUILD)/coverage/obj/Vtb_top $(BUILD)/coverage/cases \
	  $(JOBS) $(CASES)
	./coverage_report.sh $(BUILD)/coverage $(ROOT)/rtl

# -- smoke case, on the RTL or on a simulation netlist given as NETLIST
SMOKE_CASE    := $(ROOT)/tests/cases/$(if $(filter event,$(VARIANT)),event_smoke,smoke).txt

# A netlist also needs the packages for the bench and the cell models that
# yosys installs, with simcells.v for the tristate buffers. The ECP5 cells_sim.v
# declares DP16KD as a black box, so the two files it includes are read instead
# and DP16KD comes from rtl/sim/ecp5.
# The I/O buffer model tests its T input against z, which makes Verilator take
# T for a tristate net and refuse it where a flip-flop drives it (the SRAM
# data pins' release registers), so the build uses a copy of the cell models
# in which T is read as it is. An unconnected T reads 0 in Verilator, as the
# model's pull-down would give.
CELL_DIR      := $(shell yosys-config --datdir)/ecp5
CELL_COPY     := $(BUILD)/cells/common_sim.vh
CELLS         := $(CELL_COPY) $(CELL_DIR)/ccu2c_sim.vh $(shell yosys-config --datdir)/simcells.v
SMOKE_SOURCES = $(if $(NETLIST),$(PACKAGES) $(abspath $(NETLIST)) $(CELLS) -I$(CELL_DIR) +define+TB_NETLIST,$(RTL))
SMOKE_BUILD   = $(BUILD)/smoke$(if $(NETLIST),_netlist)

$(CELL_COPY): $(CELL_DIR)/common_sim.vh
	mkdir -p $(dir $@)
	sed 's/if (T === 1.bz) T_pd = 1.b0; else T_pd = T;/T_pd = T;/' $< > $@
	grep -q '^\s*always @(\*) T_pd = T;' $@

smoke: $(LIBRARY) $(if $(NETLIST),$(CELL_COPY))
	mkdir -p $(SMOKE_BUILD)/obj
	verilator $(VFLAGS) $(if $(NETLIST),-CFLAGS -DTB_NETLIST) -Mdir $(SMOKE_BUILD)/obj $(SMOKE_SOURCES) \
	  $(MODELS) $(BENCH_SV) $(BENCH_CC) -o Vtb_top
	$(MAKE) -C $(SMOKE_BUILD)/obj -f Vtb_top.mk -j $(BUILD_JOBS) $(if $(NETLIST),$(NETLIST_CXX_OPT),$(CXX_OPT))
	$(if $(NETLIST),$(NETLIST_RUN),./run_cases.sh $(SMOKE_BUILD)/obj/Vtb_top $(SMOKE_BUILD)/cases 1 $(SMOKE_CASE))

# The netlist's evaluation code comes in functions of several thousand
# statements, on which -O2 takes up to fifteen times as long as -O1, so the
# netlist build compiles that code at -O1.
NETLIST_CXX_OPT := OPT_FAST=-O1 OPT_GLOBAL=-O2 OPT_SLOW=-O0

# The netlist case takes 4 to 7 min here, about half the 900 s limit of
# run_cases.sh, so it keeps its own limit of one hour for a loaded machine.
NETLIST_RUN = mkdir -p $(SMOKE_BUILD)/cases && cd $(SMOKE_BUILD)/cases && \
              { time timeout 3600 $(SMOKE_BUILD)/obj/Vtb_top $(SMOKE_CASE); } > smoke.log 2>&1; \
              tail -n 5 smoke.log; grep -q '^case .*: pass' smoke.log

# -- smoke case on the gate netlist of the bench parameters
NETLIST_BUILD ?= $(ROOT)/build/netlist

netlist-smoke: models
	$(ROOT)/flow/netlist.sh $(VARIANT) $(NETLIST_BUILD)/$(VARIANT)
	$(MAKE) smoke NETLIST=$(NETLIST_BUILD)/$(VARIANT)/camera_top.v

# -- MULT18X18D and DP16KD models against their references, then each seen to fail
MODEL_TESTS := $(ROOT)/rtl/sim/ecp5/tests
models:
	mkdir -p $(BUILD)/models
	for cell in MULT18X18D DP16KD; do \
	  test=$$(echo $$cell | tr A-Z a-z)_tb; \
	  iverilog -g2012 -o $(BUILD)/models/$$test.vvp $(ROOT)/rtl/sim/ecp5/$$cell.v $(MODEL_TESTS)/$$test.sv || exit 1; \
	  (cd $(BUILD)/models && vvp -n $$test.vvp) > $(BUILD)/models/$$test.log 2>&1; status=$$?; \
	  grep -v '\$$finish' $(BUILD)/models/$$test.log; test $$status -eq 0 || exit 1; \
	done
	$(ROOT)/rtl/sim/ecp5/tests/plant.sh $(BUILD)/models MULT18X18D 'SIGNEDB & b[17]' 'b[17]'
	$(ROOT)/rtl/sim/ecp5/tests/plant.sh $(BUILD)/models DP16KD 'word_base = address[3] * 9;' 'word_base = address[3] * 8;'

# -- event ring at the image's size, outside continuous integration
# The case simulates 280 ms, about an hour, so it runs alone with a limit of
# three hours.
FULL_RING_BUILD := $(BUILD)/full_ring

full-ring: $(LIBRARY)
	@test "$(VARIANT)" = event || { echo "full-ring needs VARIANT=event"; exit 1; }
	mkdir -p $(FULL_RING_BUILD)/obj $(FULL_RING_BUILD)/cases
	verilator $(subst -GFRACTION_LINES=$(FRACTION_LINES),-GFRACTION_LINES=2048,$(VFLAGS)) \
	  -Mdir $(FULL_RING_BUILD)/obj $(RTL) $(MODELS) $(BENCH_SV) $(BENCH_CC) -o Vtb_top
	$(MAKE) -C $(FULL_RING_BUILD)/obj -f Vtb_top.mk -j $(BUILD_JOBS) $(CXX_OPT)
	cd $(FULL_RING_BUILD)/cases && { time timeout 10800 $(FULL_RING_BUILD)/obj/Vtb_top \
	  $(ROOT)/tests/cases/event_full_size_ring.txt; } > full_ring.log 2>&1; \
	tail -n 8 full_ring.log; grep -q '^case .*: pass' full_ring.log

# -- each check seen to fail: one reference value corrupted per run
# The acquire check is active only in a case that skips frames, the drop
# count only in a case that fills the event ring, and the hot-pixel tables
# (one list word left out of the model) and marker word 6 (bit 0 flipped) in
# a case that loads lists.
PLANTS := $(if $(filter event,$(VARIANT)),record marker event drops sram totals timestamp scan ethernet, \
            record marker fraction sram totals timestamp scan ethernet acquire) hot_pixel list_half
HOT_PIXEL_CASE := $(if $(filter event,$(VARIANT)),event_)hot_pixel_commit_acquiring

faults: $(BUILD)/obj/Vtb_top
	@mkdir -p $(BUILD)/faults; missed=0; \
	for plant in $(PLANTS); do \
	  case=$(basename $(notdir $(SMOKE_CASE))); if [ $$plant = acquire ]; then case=acquire_rise; fi; \
	  if [ $$plant = drops ]; then case=event_ring_full; fi; \
	  if [ $$plant = hot_pixel ] || [ $$plant = list_half ]; then case=$(HOT_PIXEL_CASE); fi; \
	  (cd $(BUILD)/faults && TB_PLANT=$$plant timeout 900 $(BUILD)/obj/Vtb_top $(ROOT)/tests/cases/$$case.txt) \
	    > $(BUILD)/faults/$$plant.log 2>&1; \
	  if grep -q '^case .*: FAIL' $(BUILD)/faults/$$plant.log; then \
	    echo "caught  $$plant: $$(grep -m 1 '^FAIL' $(BUILD)/faults/$$plant.log | cut -c1-120)"; \
	  else echo "missed  $$plant"; missed=$$((missed + 1)); fi; \
	done; \
	echo "faults: $$missed not caught"; test $$missed -eq 0

# -- field update checks, each seen to fail on its own case
$(BUILD)/obj/Vtb_top: field_update.hpp

# A plant corrupts a reference value, the flash contents or a bus model's
# expectation, named plant:case.
FIELD_PLANTS := flash_readback:field_primary_update flash_clock:field_primary_update \
                flash_mode:field_primary_update flash_deselect:field_primary_update \
                flash_golden:field_golden_refused sensor_data:field_sensor_bus \
                sensor_clock:field_sensor_bus sensor_mode:field_sensor_bus program_n:field_reconfigure \
                command_readback:field_golden_refused buffer_clear:field_primary_update \
                busy_poll:field_primary_update flash_stray:field_sensor_bus program_n_start:field_reconfigure \
                flash_edge:field_primary_update flash_bits:field_primary_update sensor_edge:field_sensor_bus \
                sensor_bits:field_sensor_bus refusal_clear:field_golden_refused identification:field_sensor_bus \
                primary_base:field_primary_update sensor_hold:field_sensor_bus sensor_length:field_sensor_bus \
                flash_length:field_primary_update latch_after:field_primary_update erase_model:field_primary_update \
                poll_limit:field_primary_update status_limit:field_primary_update program_n_count:field_reconfigure \
                sensor_stray:field_sensor_bus

.PHONY: field-faults field-mutants

field-faults: $(BUILD)/obj/Vtb_top
	@mkdir -p $(BUILD)/field_faults; missed=0; \
	for pair in $(FIELD_PLANTS); do \
	  plant=$${pair%%:*}; case=$${pair#*:}; log=$(BUILD)/field_faults/$$plant.log; \
	  (cd $(BUILD)/field_faults && TB_PLANT=$$plant timeout 900 $(BUILD)/obj/Vtb_top $(ROOT)/tests/cases/$$case.txt) \
	    > $$log 2>&1; \
	  if grep -q '^case .*: FAIL' $$log && ! grep -q 'FAIL (error)' $$log; then \
	    echo "caught  $$plant ($$case): $$(grep -m 1 '^FAIL' $$log | cut -c1-110)"; \
	  else echo "missed  $$plant ($$case)"; missed=$$((missed + 1)); fi; \
	done; \
	echo "field faults: $$missed not caught"; test $$missed -eq 0

# -- field update cases on mutated RTL, one bench build each (about 7 min)
field-mutants: $(LIBRARY)
	./field_mutants.sh $(ROOT) $(BUILD)

clean:
	rm -rf $(BUILD)

# -- full-size runs at the stated rates, outside CI
# The long-run driver takes the place of the case harness. FRACTION_LINES is
# the image's own 2048 here, and the case's frame line sets the sensor rows.
# Long cases end in .case, so that the harness's case list never takes them.
SUSTAINED_LINES ?= 2048
SUSTAINED_BUILD ?= $(BUILD)/sustained_$(VARIANT)
SUSTAINED_CASE  ?= $(ROOT)/tests/cases/sustained_$(VARIANT).case
SUSTAINED_ARGS  ?=
SUSTAINED_CC    := $(abspath sustained.cpp bench.cpp field_update.cpp)

SUSTAINED_VFLAGS := --cc --exe --timing -O2 --timescale 1ps/1ps --top-module tb_top \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                    -GFRACTION_LINES=$(SUSTAINED_LINES) \
                    -CFLAGS "-std=c++17 -I$(ROOT)/model/include" \
                    -LDFLAGS "$(LIBRARY)"

.PHONY: sustained sustained-build

sustained-build: $(SUSTAINED_BUILD)/obj/Vtb_top

$(SUSTAINED_BUILD)/obj/Vtb_top.mk: $(RTL) $(MODELS) $(BENCH_SV)
	mkdir -p $(SUSTAINED_BUILD)/obj
	verilator $(SUSTAINED_VFLAGS) -Mdir $(SUSTAINED_BUILD)/obj $(RTL) $(MODELS) $(BENCH_SV) $(SUSTAINED_CC) -o Vtb_top

$(SUSTAINED_BUILD)/obj/Vtb_top: $(SUSTAINED_BUILD)/obj/Vtb_top.mk $(LIBRARY) $(SUSTAINED_CC) bench.hpp
	$(MAKE) -C $(SUSTAINED_BUILD)/obj -f Vtb_top.mk -j $(BUILD_JOBS) $(CXX_OPT)

SUSTAINED_RUN = $(SUSTAINED_BUILD)/$(basename $(notdir $(SUSTAINED_CASE)))

sustained: $(SUSTAINED_BUILD)/obj/Vtb_top
	mkdir -p $(SUSTAINED_RUN)
	cd $(SUSTAINED_RUN) && { time $(SUSTAINED_BUILD)/obj/Vtb_top $(SUSTAINED_CASE) $(SUSTAINED_ARGS); } > run.log 2>&1; \
	  sed -n '/^====/,$$p' $(SUSTAINED_RUN)/run.log; grep -q '^case .*: pass' $(SUSTAINED_RUN)/run.log
