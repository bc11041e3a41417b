# =============================================================================
# Makefile : stripe channel testbench
# =============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit/stripe
RTL     := $(ROOT)/rtl/pkg/readout_pkg.sv \
           $(ROOT)/rtl/stripe/stripe_sdp_ram.sv \
           $(ROOT)/rtl/stripe/stripe_tdp_ram.sv \
           $(ROOT)/rtl/stripe/stripe_correction.sv \
           $(ROOT)/rtl/stripe/stripe_labeler.sv \
           $(ROOT)/rtl/stripe/stripe_walk.sv \
           $(ROOT)/rtl/stripe/stripe_channel.sv \
           estimator_core.sv
VFLAGS  := --cc --exe --build -j 2 -Wno-fatal -Wno-UNUSEDPARAM --x-assign unique --x-initial unique \
           --top-module stripe_channel -CFLAGS "-O2 -std=c++17" tb.vlt

.PHONY: run build clean

run: build
	@status=0; passed=0; failed=0; \
	for config in stripe7 stripe0; do \
	  tests=; [ $$config = stripe0 ] && tests="shapes edges queued_merge walked_members merge_wait broken_link random late_completions dropped_after_partial late_losses quick_drop"; \
	  $(BUILD)/$$config/Vstripe_channel +verilator+rand+reset+2 $$tests > $(BUILD)/$$config.log 2>&1 || status=1; \
	  cat $(BUILD)/$$config.log; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/$$config.log | tail -n 1); \
	  if [ -z "$$line" ]; then echo "$$config: no result line"; failed=$$((failed + 1)); continue; fi; \
	  passed=$$((passed + $${line%% passed*})); \
	  rest=$${line#*passed, }; failed=$$((failed + $${rest%% failed*})); \
	done; \
	echo "stripe: $$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

build: $(BUILD)/stripe7/Vstripe_channel $(BUILD)/stripe0/Vstripe_channel

$(BUILD)/stripe7/Vstripe_channel: | $(BUILD)
$(BUILD)/stripe7/Vstripe_channel: $(RTL) stripe_tb.cpp tb.vlt
	verilator $(VFLAGS) -GSTRIPE=7 -GQUEUE_DEPTH=128 -CFLAGS "-DSTRIPE=7 -DQUEUE_DEPTH=128" \
	  -Mdir $(BUILD)/stripe7 $(RTL) stripe_tb.cpp > $(BUILD)/stripe7.build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/stripe7.build.log; exit 1; }

$(BUILD)/stripe0/Vstripe_channel: $(RTL) stripe_tb.cpp tb.vlt
	verilator $(VFLAGS) -GSTRIPE=0 -GQUEUE_DEPTH=64 -CFLAGS "-DSTRIPE=0 -DQUEUE_DEPTH=64" \
	  -Mdir $(BUILD)/stripe0 $(RTL) stripe_tb.cpp > $(BUILD)/stripe0.build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/stripe0.build.log; exit 1; }

clean:
	rm -rf $(BUILD)

$(BUILD):
	mkdir -p $(BUILD)
