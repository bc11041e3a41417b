#!/usr/bin/env bash
# =============================================================================
# ooc_units.sh : out-of-context timing of every unit on two seeds
# =============================================================================
# usage: ooc_units.sh OUTDIR
set -uo pipefail

out=$(realpath -m "${1:-build/ooc}")
parallel=${PARALLEL:-4}
mkdir -p "$out"

rtl="rtl/pkg/readout_pkg.sv $(find rtl -name '*.sv' -not -path 'rtl/sim/*' -not -path 'rtl/variant/*' -not -name readout_pkg.sv | sort | tr '\n' ' ')"
counting="$(ls rtl/variant/counting/*.sv | tr '\n' ' ')"
event="$(ls rtl/variant/event/*.sv | tr '\n' ' ')"
# the pad file needs package pins, so the SRAM runs take its fabric stand-in
sram_ooc="$(sed 's# rtl/sram/sram_pads.sv##' <<< "$rtl") tests/unit/sram/ooc_pads.sv"

# -- unit, clock target in MHz, sources
units=(
  "receiver_core    133 $rtl"
  "stripe_sequencer 120 $rtl"
  "stripe_channel   120 $rtl"
  "stripe_correction 120 $rtl"
  "estimator_core   120 $rtl"
  "merge_unit       120 $rtl"
  "event_sort       120 $rtl"
  "control          167 $rtl"
  "mac_core         167 $rtl"
  "variant_core     167 $rtl $counting"
  "event_core       167 $rtl $event flow/ooc/event_core.sv"
  "sram_accumulator 167 $sram_ooc $counting flow/ooc/sram_accumulator.sv"
)

# -- runs
jobs=()
for entry in "${units[@]}"; do
  read -r top mhz files <<< "$entry"
  for seed in 1 2; do
    jobs+=("$top|$mhz|$seed|$files")
  done
done
printf '%s\n' "${jobs[@]}" | xargs -P "$parallel" -d '\n' -I{} bash -c '
  IFS="|" read -r top mhz seed files <<< "$1"
  flow/ooc.sh "$top" "$mhz" "$2/$top/seed$seed" "$seed" $files > "$2/$top.seed$seed.txt" 2>&1
  echo $? > "$2/$top.seed$seed.status"' _ {} "$out"

# -- summary
{
  printf '%-18s %6s %5s %10s %10s  %s\n' unit target seed achieved comb result
  for entry in "${units[@]}"; do
    read -r top mhz files <<< "$entry"
    for seed in 1 2; do
      report="$out/$top/seed$seed/report.json"
      status=$(cat "$out/$top.seed$seed.status" 2>/dev/null || echo missing)
      if [ -f "$report" ]; then
        python3 - "$report" "$top" "$mhz" "$seed" "$status" <<'PY'
import json, sys
report, top, mhz, seed, status = sys.argv[1:]
data = json.load(open(report))
achieved = min(entry["achieved"] for entry in data["fmax"].values())
comb = data["utilization"]["TRELLIS_COMB"]["used"]
result = "met" if status == "0" else "missed"
print(f"{top:<18} {mhz:>6} {seed:>5} {achieved:10.2f} {comb:10d}  {result}")
PY
      else
        printf '%-18s %6s %5s %10s %10s  %s\n' "$top" "$mhz" "$seed" - - "no report"
      fi
    done
  done
} | tee "$out/summary.txt"

# -- a run without a report or with a missed target fails the summary
! grep -q -E 'no report|missed' "$out/summary.txt"
