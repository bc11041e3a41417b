# =============================================================================
# Makefile : bit-exact model library, tools and unit tests
# =============================================================================

BUILD    ?= ../build/model
CXX      ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
CPPFLAGS := -Iinclude -MMD -MP
ARFLAGS  := rcs

# -- sources
SOURCES      := $(sort $(wildcard src/*.cpp))
TOOL_SOURCES := $(sort $(wildcard tools/*.cpp))
TEST_SOURCES := $(sort $(wildcard tests/*.cpp))

OBJECTS      := $(SOURCES:src/%.cpp=$(BUILD)/obj/src/%.o)
TOOL_OBJECTS := $(TOOL_SOURCES:tools/%.cpp=$(BUILD)/obj/tools/%.o)
TEST_OBJECTS := $(TEST_SOURCES:tests/%.cpp=$(BUILD)/obj/tests/%.o)

LIBRARY := $(BUILD)/libreadout_model.a
TOOLS   := $(TOOL_SOURCES:tools/%.cpp=$(BUILD)/%)
TESTS   := $(BUILD)/model_tests

# Every source joins the library. Code that calls estimate_blob is compiled
# only once estimator.cpp defines it, so no stand-in estimator is ever linked.
ESTIMATOR_DEFINED := $(shell grep -s -l -E '^(readout::)?BlobEstimate\s+(readout::)?estimate_blob\b' src/estimator.cpp)
ifneq ($(ESTIMATOR_DEFINED),)
CPPFLAGS += -DREADOUT_WITH_ESTIMATOR=1
endif

# -- tracks generator, when present
ifneq ($(wildcard src/tracks.cpp),)
ifneq ($(wildcard include/tracks.hpp),)
CPPFLAGS += -DREADOUT_WITH_TRACKS=1
endif
endif

.PHONY: all test lib tools dose clean FORCE

all: lib tools $(TESTS)

lib: $(LIBRARY)

tools: $(TOOLS)

test: all
	cd .. && $(abspath $(TESTS))

# -- dose study, outside continuous integration (about 20 minutes on 4 cores)
DOSE_FRAMES ?= 10000
DOSE_DEPTH  ?= 1073741824

dose: $(BUILD)/dose_study
	$(BUILD)/dose_study --frames $(DOSE_FRAMES) --jobs 4 --streams 4 --depth $(DOSE_DEPTH) \
	  | tee $(BUILD)/dose_study.txt

clean:
	rm -rf $(BUILD)

# -- flags stamp, so a change of defines rebuilds every object
$(BUILD)/flags: FORCE
	@mkdir -p $(BUILD)
	@echo '$(CXX) $(CXXFLAGS) $(CPPFLAGS)' | cmp -s - $@ || echo '$(CXX) $(CXXFLAGS) $(CPPFLAGS)' > $@

# -- objects
$(BUILD)/obj/src/%.o: src/%.cpp $(BUILD)/flags
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) $(CPPFLAGS) -c $< -o $@

$(BUILD)/obj/tools/%.o: tools/%.cpp $(BUILD)/flags
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) $(CPPFLAGS) -c $< -o $@

$(BUILD)/obj/tests/%.o: tests/%.cpp $(BUILD)/flags
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) $(CPPFLAGS) -Itests -c $< -o $@

# -- library, tools and tests
$(LIBRARY): $(OBJECTS)
	@rm -f $@
	$(AR) $(ARFLAGS) $@ $^

$(BUILD)/%: $(BUILD)/obj/tools/%.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $< $(LIBRARY) -o $@ -lpthread

$(TESTS): $(TEST_OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $(TEST_OBJECTS) $(LIBRARY) -o $@

-include $(OBJECTS:.o=.d) $(TOOL_OBJECTS:.o=.d) $(TEST_OBJECTS:.o=.d)
