#!/usr/bin/env bash
# =============================================================================
# synth.sh : synthesize one image with yosys
# =============================================================================
set -euo pipefail

# ECP5 primitives are read as black boxes by slang itself, so their parameters survive
primitives="$(yosys-config --datdir)/ecp5/cells_bb.v"

variant=$1
out=$2
top=${TOP:-camera_top}
mkdir -p "$out"
: "${RTL:?RTL must list the sources}"

# -- synthesis
# A register whose output carries the own_register attribute is marked keep,
# so synthesis does not merge copies that hold the same value (the stripe
# channels' copies of the hit level, the threshold, the reset and the row's
# first and last column flags, the register file's write data to the variant
# core and to the flash, the last stages of the sys_clk and stripe_clk
# resets). The flip-flop takes the attribute too, and is counted by it, since
# its output net may keep the name of a port instead.
yosys -q -l "$out/synth.log" -p "
  read_slang --top $top -DVARIANT_$(echo "$variant" | tr a-z A-Z) ${SLANG_FLAGS:-} $RTL $primitives
  proc; setattr -set keep 1 -set own_register 1 a:own_register %ci1 c:* %i
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  ${OWN_REGISTER_BITS:+select -assert-count $OWN_REGISTER_BITS t:TRELLIS_FF a:own_register %i}
  tee -q -o $out/utilization.txt stat
"

# -- image flip-flops with a constant D take it from a LUT of their own, as in
#    the full flow (flow/synth_joined.sh)
if [ "$top" = camera_top ]; then
  python3 flow/local_constants.py "$out/$top.json"
fi

# -- summary
grep -E 'LUT4|TRELLIS_FF|DP16KD|PDPW16KD|MULT18X18D|TRELLIS_IO|Number of cells' "$out/utilization.txt" | tail -n 12
