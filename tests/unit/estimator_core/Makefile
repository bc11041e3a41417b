# =============================================================================
# Makefile : estimator_core testbench against the C++ model
# =============================================================================

ROOT  := ../../..
BUILD ?= $(ROOT)/build/estimator/unit
MODEL := $(ROOT)/model

RTL     := $(ROOT)/rtl/pkg/readout_pkg.sv $(ROOT)/rtl/stripe/estimator_core.sv
SOURCES := $(abspath tb_estimator_core.cpp $(MODEL)/src/estimator.cpp $(MODEL)/src/tracks.cpp \
             $(MODEL)/studies/chain.cpp)
CFLAGS  := -std=c++17 -O2 -I$(abspath $(MODEL)/include) -I$(abspath $(MODEL)/studies)

.PHONY: all run break clean

all: $(BUILD)/Vestimator_core

$(BUILD)/Vestimator_core: $(RTL) $(SOURCES)
	verilator --cc --exe --build -j 2 -Wall -Wno-UNUSEDPARAM --top-module estimator_core \
	  -Mdir $(BUILD) -CFLAGS "$(CFLAGS)" -o Vestimator_core $(RTL) $(SOURCES)

run: $(BUILD)/Vestimator_core
	$(BUILD)/Vestimator_core

# a planted fault, the run must fail
break: $(BUILD)/Vestimator_core
	! $(BUILD)/Vestimator_core --break

clean:
	rm -rf $(BUILD)
