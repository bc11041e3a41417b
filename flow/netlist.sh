#!/usr/bin/env bash
# =============================================================================
# netlist.sh : gate netlist of camera_top for the testbench
# =============================================================================
set -euo pipefail

variant=${1:-counting}
out=$(realpath -m "${2:-build/netlist/$variant}")
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
cd "$root"

# A netlist keeps no parameters, so it is built with the bench's reduced power-up
# timer, clock window count and fraction height (tests/tb/tb_top.sv and its
# Makefile; the event build's height sizes its ring).
power_up_bits=${POWER_UP_BITS:-8}
stable_windows=${STABLE_WINDOWS:-4}
fraction_lines=${FRACTION_LINES:-32}
if [ "$variant" = event ]; then fraction_lines=${FRACTION_LINES:-4}; fi

packages="rtl/pkg/readout_pkg.sv rtl/sram/sram_config_pkg.sv"
rtl="$packages $(find rtl -name '*.sv' -not -path 'rtl/sim/*' -not -path 'rtl/variant/*' \
  -not -name readout_pkg.sv -not -name sram_config_pkg.sv | sort | tr '\n' ' ')"
rtl="$rtl $(find "rtl/variant/$variant" -name '*.sv' | sort | tr '\n' ' ')"

# -- synthesis, parameters overridden at elaboration
RTL="$rtl" SLANG_FLAGS="-G POWER_UP_BITS=$power_up_bits -G STABLE_WINDOWS=$stable_windows \
  -G FRACTION_LINES=$fraction_lines" flow/synth.sh "$variant" "$out"

# -- simulation netlist
yosys -q -l "$out/write.log" -p "
  read_json $out/camera_top.json
  write_verilog -noattr $out/camera_top.v
"

echo "netlist: $out/camera_top.v"
