# =============================================================================
# Makefile : counting variant core unit testbench
# =============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/counting/unit
RTL     := $(ROOT)/rtl/pkg/readout_pkg.sv $(wildcard $(ROOT)/rtl/variant/counting/*.sv)
CASES   := $(ROOT)/tests/cases
LINES   := 8
VFLAGS  := --cc --exe --build -j 2 -Wall -Wno-fatal -Wno-UNUSEDPARAM --top-module variant_core

.PHONY: run build mutants clean

run: build
	status=0; \
	for latency in 2 5 15; do \
	  $(BUILD)/latency_$$latency/Vvariant_core $(CASES) | tee $(BUILD)/latency_$$latency.log || status=1; \
	done; \
	cat $(BUILD)/latency_2.log $(BUILD)/latency_5.log $(BUILD)/latency_15.log | awk -v status=$$status ' \
	  /^[0-9]+ passed, [0-9]+ failed$$/ { passed += $$1; failed += $$3; lines++ } \
	  END { if (lines != 3) { print "no result line"; exit 1 } \
	        print passed " passed, " failed " failed"; exit (failed || status) }'

build: $(BUILD)/latency_2/Vvariant_core $(BUILD)/latency_5/Vvariant_core $(BUILD)/latency_15/Vvariant_core

$(BUILD)/latency_%/Vvariant_core: tb_counting.cpp $(RTL)
	mkdir -p $(BUILD)/latency_$*
	verilator $(VFLAGS) -GSRAM_READ_LATENCY=$* -GFRACTION_LINES=$(LINES) \
	  -CFLAGS "-std=c++17 -O2 -DSRAM_READ_LATENCY=$* -DFRACTION_LINES=$(LINES)" \
	  -Mdir $(BUILD)/latency_$* $(RTL) $(abspath tb_counting.cpp) -o Vvariant_core

clean:
	rm -rf $(BUILD)

# Each line of mutants.txt plants one fault (file|pattern|replacement, and
# optionally |latency) in a copy of rtl/variant/counting, run at latency 2
# unless given. The in-flight table fills only at long latencies, so a fault of
# the full table needs one. The target fails if the testbench passes any.
mutants:
	@survivors=0; index=0; \
	while IFS='|' read -r file pattern replacement latency; do \
	  index=$$((index + 1)); dir=$(BUILD)/mutant_$$index; latency=$${latency:-2}; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(ROOT)/rtl/variant/counting/*.sv $$dir/rtl/; \
	  sed -i "s|$$pattern|$$replacement|" $$dir/rtl/$$file; \
	  if cmp -s $$dir/rtl/$$file $(ROOT)/rtl/variant/counting/$$file; then \
	    echo "mutant $$index ($$file): pattern not found"; survivors=$$((survivors + 1)); continue; fi; \
	  verilator $(VFLAGS) -GSRAM_READ_LATENCY=$$latency -GFRACTION_LINES=$(LINES) \
	    -CFLAGS "-std=c++17 -O2 -DSRAM_READ_LATENCY=$$latency -DFRACTION_LINES=$(LINES)" \
	    -Mdir $$dir/obj $(ROOT)/rtl/pkg/readout_pkg.sv $$dir/rtl/*.sv $(abspath tb_counting.cpp) \
	    -o Vvariant_core > $$dir/build.log 2>&1 || \
	    { echo "mutant $$index ($$file): does not build"; survivors=$$((survivors + 1)); continue; }; \
	  timeout 600 $$dir/obj/Vvariant_core $(CASES) > $$dir/run.log 2>&1; \
	  result=$$(tail -n 1 $$dir/run.log); \
	  if grep -q 'Assertion failed' $$dir/run.log; then \
	    echo "mutant $$index ($$file): caught by an assertion, $$(grep -m 1 'Assertion failed' $$dir/run.log)"; continue; fi; \
	  case "$$result" in \
	    *" 0 failed") echo "mutant $$index ($$file): survived, $$result"; survivors=$$((survivors + 1));; \
	    *" failed") echo "mutant $$index ($$file): caught, $$result, $$(grep -c '^FAIL' $$dir/run.log) tests: $$(grep '^FAIL' $$dir/run.log | sed 's/^FAIL L=[0-9]* //' | paste -sd' ')";; \
	    *) echo "mutant $$index ($$file): no result line"; survivors=$$((survivors + 1));; \
	  esac; \
	done < mutants.txt; \
	echo "mutants: $$survivors not caught"; test $$survivors -eq 0
