# =============================================================================
# Makefile : mac_shell unit testbench
# =============================================================================

SHELL   := /bin/bash
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/mac/unit
RTL     := $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/mac/*.sv)
MODELS  := $(ROOT)/rtl/sim/ecp5/ODDRX1F.v $(ROOT)/rtl/sim/ecp5/IDDRX1F.v
VFLAGS  := --cc --exe --build -j 2 -Wall -Wno-fatal --timescale 1ns/1ps \
           --top-module mac_shell -CFLAGS "-std=c++17 -O2"

.PHONY: run build four-state mutants model clean

# The Verilator cases and the four-state run give one result line together.
run: build
	@$(BUILD)/Vmac_shell | tee $(BUILD)/cases.log; \
	$(MAKE) --no-print-directory four-state BUILD=$(BUILD) > $(BUILD)/four_state_make.log 2>&1; \
	grep '^four-state' $(BUILD)/four_state_make.log; \
	cases=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/cases.log | tail -n 1); \
	state=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/four_state.log 2>/dev/null | tail -n 1); \
	[ -n "$$state" ] || state="0 passed, 1 failed"; \
	[ -n "$$cases" ] || cases="0 passed, 1 failed"; \
	passed=$$(( $${cases%% passed*} + $${state%% passed*} )); \
	failed=$$(( $$(echo $$cases | sed -E 's/.*, ([0-9]+) failed/\1/') + $$(echo $$state | sed -E 's/.*, ([0-9]+) failed/\1/') )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

build: $(BUILD)/Vmac_shell

$(BUILD)/Vmac_shell: tb_mac.cpp $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -Mdir $(BUILD) $(RTL) $(MODELS) $(abspath tb_mac.cpp) -o Vmac_shell

# Short four-state run in Icarus: no unknown control output after reset.
four-state:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/four_state -s tb_four_state $(RTL) $(MODELS) tb_four_state.sv \
	  2> $(BUILD)/four_state_build.log || { cat $(BUILD)/four_state_build.log; exit 1; }
	vvp -n $(BUILD)/four_state | tee $(BUILD)/four_state.log
	grep -q '^1 passed, 0 failed' $(BUILD)/four_state.log

# Each line of mutants.txt plants one fault (file@pattern@replacement) in a
# copy of rtl/mac. The target fails if the testbench passes any of them.
mutants:
	@survivors=0; index=0; \
	while IFS='@' read -r file pattern replacement; do \
	  index=$$((index + 1)); dir=$(BUILD)/mutant_$$index; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(ROOT)/rtl/mac/*.sv $$dir/rtl/; \
	  sed -i "s@$$pattern@$$replacement@" $$dir/rtl/$$file; \
	  if cmp -s $$dir/rtl/$$file $(ROOT)/rtl/mac/$$file; then \
	    echo "mutant $$index ($$file): pattern not found"; survivors=$$((survivors + 1)); continue; fi; \
	  verilator $(VFLAGS) -Mdir $$dir/obj $(wildcard $(ROOT)/rtl/common/*.sv) $$dir/rtl/*.sv \
	    $(MODELS) $(abspath tb_mac.cpp) -o Vmac_shell > $$dir/build.log 2>&1 || \
	    { echo "mutant $$index ($$file): does not build"; survivors=$$((survivors + 1)); continue; }; \
	  $$dir/obj/Vmac_shell > $$dir/run.log 2>&1; \
	  result=$$(tail -n 1 $$dir/run.log); \
	  case "$$result" in \
	    *" 0 failed") echo "mutant $$index ($$file): survived, $$result"; survivors=$$((survivors + 1));; \
	    *" failed") echo "mutant $$index ($$file): caught, $$result";; \
	    *) echo "mutant $$index ($$file): no result line"; survivors=$$((survivors + 1));; \
	  esac; \
	done < mutants.txt; \
	echo "mutants: $$survivors not caught"; test $$survivors -eq 0

# The replay model runs in three link configurations. An in-order link must
# pass; a reordering link and a bridge reset must each break the at-most-once
# invariant, as the specification states.
MURPHI := $(BUILD)/murphi
CONFIGS := in_order:true:false:pass reordering:false:false:fail bridge_reset:true:true:fail

model:
	@mkdir -p $(MURPHI); misses=0; \
	for config in $(CONFIGS); do \
	  IFS=: read -r name order reset expect <<< "$$config"; \
	  sed -e "s/^  IN_ORDER     : .*;/  IN_ORDER     : $$order;/" \
	      -e "s/^  BRIDGE_RESET : .*;/  BRIDGE_RESET : $$reset;/" bridge_replay.m > $(MURPHI)/$$name.m; \
	  rumur --threads 1 --deadlock-detection stuck $(MURPHI)/$$name.m -o $(MURPHI)/$$name.c && \
	  gcc -std=c11 -O2 -mcx16 $(MURPHI)/$$name.c -o $(MURPHI)/$$name -lpthread || \
	    { echo "model $$name: does not build"; misses=$$((misses + 1)); continue; }; \
	  timeout 300 $(MURPHI)/$$name > $(MURPHI)/$$name.log 2>&1; status=$$?; \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MURPHI)/$$name.log | tail -n 1); \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MURPHI)/$$name.log; then result=pass; \
	  elif [ $$status -eq 1 ] && grep -q 'invariant "every command is executed at most once" failed' $(MURPHI)/$$name.log; then result=fail; \
	  else result="undecided (exit $$status)"; fi; \
	  echo "model $$name: $$result, expected $$expect, $$states"; \
	  [ "$$result" = "$$expect" ] || misses=$$((misses + 1)); \
	done; \
	echo "models: $$misses not as expected"; test $$misses -eq 0

clean:
	rm -rf $(BUILD)
