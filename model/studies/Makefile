# =============================================================================
# Makefile : track model checks and estimator studies
# =============================================================================

BUILD    ?= ../../build/estimator2
CXX      ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -pthread
CPPFLAGS := -I../include -I.
RUNS     := ../../runs/model
DATE     := $(shell date -u +%Y-%m-%d)

MODEL   := ../src/tracks.cpp ../src/estimator.cpp chain.cpp
HEADERS := ../include/tracks.hpp ../include/estimator.hpp chain.hpp
PROGRAMS := $(BUILD)/track_check $(BUILD)/tune $(BUILD)/accuracy $(BUILD)/touching $(BUILD)/accuracy_bounds \
            $(BUILD)/posterior $(BUILD)/accounting

# -- the accounting study runs the whole model, as the long-run bench does
LIBRARY_SOURCES := $(sort $(wildcard ../src/*.cpp))
LIBRARY_DEFINES := -DREADOUT_WITH_ESTIMATOR=1 -DREADOUT_WITH_TRACKS=1

.PHONY: all check tune bounds posterior reports accounting clean

all: $(PROGRAMS)

check: $(BUILD)/track_check
	$(BUILD)/track_check

$(BUILD)/track_check: track_check.cpp ../src/tracks.cpp ../include/tracks.hpp
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) $(CPPFLAGS) $< ../src/tracks.cpp -o $@

$(BUILD)/accounting: accounting.cpp $(LIBRARY_SOURCES) $(wildcard ../include/*.hpp)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) $(CPPFLAGS) $(LIBRARY_DEFINES) $< $(LIBRARY_SOURCES) -o $@

$(BUILD)/%: %.cpp $(MODEL) $(HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) $(CPPFLAGS) $< $(MODEL) -o $@

# -- tuning seeds only
tune: $(BUILD)/tune $(BUILD)/touching
	$(BUILD)/tune 20000
	$(BUILD)/touching tune 1 8

# -- reachable accuracy, tuning seeds only (about 5 minutes on 4 cores)
bounds: $(BUILD)/accuracy_bounds
	@mkdir -p $(RUNS)
	$(BUILD)/accuracy_bounds 1 100000 25 4 $(DATE) > $(RUNS)/accuracy_bounds.txt

# -- head by end confidence, tuning seeds only (about 5 minutes on 2 cores)
posterior: $(BUILD)/posterior
	@mkdir -p $(RUNS)
	$(BUILD)/posterior tune 1 200000 200001 400000 $(BUILD)/posterior_check.txt 2 $(DATE) \
	    > $(RUNS)/accuracy_attempt3_check.txt
	$(BUILD)/posterior tune 1 400000 400001 500000 $(RUNS)/accuracy_attempt3_table.txt 2 $(DATE) \
	    > $(RUNS)/accuracy_attempt3_tuning.txt

# -- evaluation seeds, reports under runs/model
reports: $(BUILD)/accuracy $(BUILD)/touching $(BUILD)/posterior
	@mkdir -p $(RUNS)
	$(BUILD)/accuracy 1000000 1099999 $(DATE) > $(RUNS)/accuracy_evaluation.rst
	$(BUILD)/touching evaluate 1000000 1000019 $(DATE) > $(RUNS)/touching_evaluation.rst
	$(BUILD)/posterior evaluate 1000000 1099999 $(RUNS)/accuracy_attempt3_table.txt 2 $(DATE) \
	    > $(RUNS)/accuracy_attempt3_evaluation.txt

# -- electron accounting at the rated dose, 100 frames a run on 2 cores (about 12 minutes)
ACCOUNTING_CASE := ../../tests/cases/sustained_event.case
ACCOUNTING_RUNS := \
    "case $(ACCOUNTING_CASE) 0 100 --round-down-common-mode off" \
    "case $(ACCOUNTING_CASE) 0 100 --round-down-common-mode off --common-mode signal-free" \
    "case $(ACCOUNTING_CASE) 0 100 --round-down-common-mode off --threshold 15" \
    "case $(ACCOUNTING_CASE) 0 100" \
    "case $(ACCOUNTING_CASE) 0 100 --round-down-common-mode off --k true" \
    "flood 1000000 100 --round-down-common-mode off" \
    "flood 1000000 100 --round-down-common-mode off --common-mode signal-free" \
    "flood 1000000 100" \
    "flood 1000000 100 --round-down-common-mode off --threshold 15 --hit-level 15" \
    "flood 1000000 100 --round-down-common-mode off --threshold 15 --hit-level 15 --common-mode signal-free" \
    "flood 1000000 100 --round-down-common-mode off --threshold 15 --hit-level 15 --common-mode neighbours-rows" \
    "flood 1000000 100 --threshold 15 --hit-level 15" \
    "flood 1000000 100 --round-down-common-mode off --k true" \
    "flood 1000000 20 --round-down-common-mode off" \
    "flood 1000000 20 --round-down-common-mode off --threshold 15 --hit-level 15" \
    "flood 1000000 20 --threshold 15 --hit-level 15"

accounting: $(BUILD)/accounting
	@mkdir -p $(RUNS)
	@rm -f $(RUNS)/electron_accounting.txt
	@for run in $(ACCOUNTING_RUNS); do \
	    $(BUILD)/accounting $$run --jobs 2 >> $(RUNS)/electron_accounting.txt || exit 1; \
	    echo >> $(RUNS)/electron_accounting.txt; \
	done

clean:
	rm -rf $(BUILD)
