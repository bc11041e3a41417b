# =============================================================================
# Makefile : track model checks and estimator studies
# =============================================================================

BUILD    ?= ../../build/estimator
CXX      ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
CPPFLAGS := -I../include -I.

MODEL := ../src/tracks.cpp

.PHONY: all check clean

all: $(BUILD)/track_check

check: $(BUILD)/track_check
	$(BUILD)/track_check

$(BUILD)/track_check: track_check.cpp $(MODEL) ../include/tracks.hpp
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) $(CPPFLAGS) track_check.cpp $(MODEL) -o $@

clean:
	rm -rf $(BUILD)
