#!/usr/bin/env bash
# =============================================================================
# ooc.sh : out-of-context timing of one unit
# =============================================================================
# usage: ooc.sh TOP MHZ OUTDIR SEED FILE...
set -euo pipefail

# ECP5 primitives are read as black boxes by slang itself, so their parameters survive
primitives="$(yosys-config --datdir)/ecp5/cells_bb.v"

top=$1
mhz=$2
out=$3
seed=$4
shift 4
mkdir -p "$out"

# -- synthesis
# A register whose output carries the own_register attribute is marked keep,
# so synthesis does not merge copies that hold the same value (the stripe
# channels' copies of the hit level, the threshold, the reset and the row's
# first and last column flags, the register file's write data to the variant
# core and to the flash, the last stages of the sys_clk and stripe_clk
# resets). The flip-flop takes the attribute too.
yosys -q -l "$out/synth.log" -p "
  read_slang --top $top $* $primitives
  proc; setattr -set keep 1 -set own_register 1 a:own_register %ci1 c:* %i
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -q -o $out/utilization.txt stat
"

# -- place and route without pads
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --placer "${PLACER:-static}" --seed "$seed" --freq "$mhz" --timing-allow-fail \
  --json "$out/$top.json" --report "$out/report.json" \
  --log "$out/nextpnr.log" --quiet

# -- summary, failing when the target is missed
python3 flow/timing_report.py "$out/report.json" "$out/nextpnr.log" --require-pass --allow-fail-used | tee "$out/summary.txt"
