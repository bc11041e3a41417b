# =============================================================================
# Makefile : correction unit testbench
# =============================================================================

ROOT       := $(abspath ../../..)
BUILD      ?= $(ROOT)/build/unit/correction
CORRECTION ?= $(ROOT)/rtl/stripe/stripe_correction.sv
LIBRARY    ?= $(BUILD)/model/libreadout_model.a
BUILD_JOBS ?= 3
SEED       ?= 1

RTL    := $(ROOT)/rtl/pkg/readout_pkg.sv $(ROOT)/rtl/stripe/stripe_sdp_ram.sv \
          $(ROOT)/rtl/stripe/stripe_tdp_ram.sv $(CORRECTION)
VFLAGS := --cc --exe --build -j $(BUILD_JOBS) -Wall -Wno-fatal -Wno-UNUSEDPARAM -O2 \
          --x-assign unique --x-initial unique --top-module stripe_correction \
          -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include" -LDFLAGS "$(LIBRARY)"

.PHONY: run build faults clean

# Planted faults run first, so the last line is the testbench result.
run: faults $(BUILD)/obj/Vstripe_correction
	@$(BUILD)/obj/Vstripe_correction +seed=$(SEED) $(TESTS) > $(BUILD)/tb.log 2>&1; status=$$?; \
	cat $(BUILD)/tb.log; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/tb.log | tail -n 1); \
	if [ -z "$$line" ]; then echo "correction: 0 passed, 1 failed"; exit 1; fi; \
	echo "correction: $$line"; exit $$status

build: $(BUILD)/obj/Vstripe_correction

$(LIBRARY): $(wildcard $(ROOT)/model/src/*.cpp $(ROOT)/model/include/*.hpp)
	$(MAKE) -C $(ROOT)/model lib BUILD=$(abspath $(dir $(LIBRARY)))

$(BUILD)/obj/Vstripe_correction: $(RTL) tb_correction.cpp $(LIBRARY)
	mkdir -p $(BUILD)/obj
	verilator $(VFLAGS) -Mdir $(BUILD)/obj $(RTL) $(abspath tb_correction.cpp) -o Vstripe_correction \
	  > $(BUILD)/build.log 2>&1 || { tail -n 30 $(BUILD)/build.log; exit 1; }

# planted faults in copies of stripe_correction.sv, each must fail a test
faults: $(LIBRARY)
	BUILD=$(BUILD) LIBRARY=$(LIBRARY) ./plant_faults.sh

clean:
	rm -rf $(BUILD)
