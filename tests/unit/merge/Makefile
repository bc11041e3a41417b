# =============================================================================
# Makefile : merge unit and event sort testbenches
# =============================================================================

ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/merge/unit
RTL    := $(ROOT)/rtl/pkg/readout_pkg.sv $(ROOT)/rtl/merge/merge_fifo.sv \
          $(ROOT)/rtl/merge/merge_moments.sv $(ROOT)/rtl/merge/merge_unit.sv
MODEL  := $(ROOT)/model
VFLAGS := --cc --exe --build -j 2 -Wall -Wno-fatal -Wno-UNUSEDPARAM -O2 --top-module merge_unit -GTIMEOUT_CYCLES=2048 \
          -CFLAGS "-std=c++17 -O2 -DFLOOD_FRAMES -DUSED_COUNT_VISIBLE -I$(MODEL)/include -I$(MODEL)/studies"
FLOOD  := $(MODEL)/studies/chain.cpp $(MODEL)/src/tracks.cpp $(MODEL)/src/estimator.cpp

SORT   := $(ROOT)/rtl/pkg/readout_pkg.sv $(ROOT)/rtl/merge/event_sort.sv
SEAM   := $(RTL) $(ROOT)/rtl/stripe/estimator_core.sv seam_top.sv
EFLAGS := --cc --exe --build -j 2 -Wall -Wno-fatal -Wno-UNUSEDPARAM -O2 --top-module seam_top \
          -CFLAGS "-std=c++17 -O2 -DSEAM_ESTIMATOR -I$(ROOT)/model/include"
SFLAGS := --cc --exe --build -j 2 -Wall -Wno-fatal -Wno-UNUSEDPARAM -O2 \
          -CFLAGS "-std=c++17 -O2" --top-module event_sort

.PHONY: run faults seam-load

# Planted faults run first, so the last line is the testbench result.
run: faults
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -Mdir $(BUILD)/merge_unit used_count.vlt $(RTL) tb_merge.cpp $(FLOOD) -o tb_merge > $(BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/build.log; exit 1; }
	verilator $(SFLAGS) -Mdir $(BUILD)/event_sort $(SORT) tb_sort.cpp -o tb_sort > $(BUILD)/build_sort.log 2>&1 \
	  || { tail -n 30 $(BUILD)/build_sort.log; exit 1; }
	verilator $(EFLAGS) -Mdir $(BUILD)/seam $(SEAM) tb_merge.cpp $(ROOT)/model/src/estimator.cpp -o tb_seam \
	  > $(BUILD)/build_seam.log 2>&1 || { tail -n 30 $(BUILD)/build_seam.log; exit 1; }
	$(BUILD)/merge_unit/tb_merge > $(BUILD)/tb_merge.log; true
	$(BUILD)/merge_unit/tb_merge seam_load > $(BUILD)/tb_seam_load.log; true
	$(BUILD)/event_sort/tb_sort > $(BUILD)/tb_sort.log; true
	$(BUILD)/seam/tb_seam > $(BUILD)/tb_seam.log; true
	grep -h '^FAIL' $(BUILD)/tb_merge.log $(BUILD)/tb_seam_load.log $(BUILD)/tb_sort.log $(BUILD)/tb_seam.log \
	  | head -n 40 || true
	@awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3; n++ } \
	  END { if (n != 4) f += 1; printf "merge_sort: %d passed, %d failed\n", p, f; exit f != 0 }' \
	  $(BUILD)/tb_merge.log $(BUILD)/tb_seam_load.log $(BUILD)/tb_sort.log $(BUILD)/tb_seam.log

faults:
	BUILD=$(BUILD) ./plant_faults.sh

# fragment load on model flood frames, outside continuous integration
seam-load:
	mkdir -p $(BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -I$(MODEL)/include -I$(MODEL)/studies seam_load.cpp \
	  $(MODEL)/studies/chain.cpp $(MODEL)/src/tracks.cpp $(MODEL)/src/estimator.cpp -o $(BUILD)/seam_load
	$(BUILD)/seam_load 1 20 0.0191 6
	$(BUILD)/seam_load 1 20 0.0382 6
