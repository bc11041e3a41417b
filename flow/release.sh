#!/usr/bin/env bash
# =============================================================================
# release.sh : every release result from committed files
# =============================================================================
# usage: release.sh OUTDIR
# Runs from a clean checkout. Each step must pass; the first failure stops it.
set -euo pipefail

out=$(realpath -m "${1:-build/release}")
mkdir -p "$out"
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "release: the checkout has uncommitted changes" >&2
  exit 1
fi
git rev-parse HEAD > "$out/commit.txt"

# Both images are placed around the committed shell placement, with the
# floorplan the Makefile sets.
shell_map=constraints/shell_placement.json
floorplan=${FLOORPLAN:?release: FLOORPLAN is not set}
if [ ! -f "$shell_map" ]; then
  echo "release: no committed shell placement ($shell_map)" >&2
  exit 1
fi

# -- tests, models and unit timing
make test BUILD="$out/test"
make model BUILD="$out/model"
flow/ooc_units.sh "$out/ooc"

# -- four-state run of the RTL, primitive models, smoke case on the netlist
make -C tests/fourstate run faults BUILD="$out/fourstate"
make -C tests/tb models netlist-smoke BUILD="$out/netlist"

# -- both images on four seeds, no timing waiver
for variant in counting event; do
  if [ ! -d "rtl/variant/$variant" ]; then
    echo "release: the $variant variant is not built" >&2
    exit 1
  fi
  flow/synth_joined.sh "$variant" "$out/$variant"
  pids=()
  for seed in 1 2 3 4; do
    FLOORPLAN="$floorplan" SHELL_MAP="$shell_map" \
      flow/place_route.sh "$variant" "$out/$variant" "$seed" > "$out/$variant.seed$seed.out" 2>&1 &
    pids+=($!)
  done
  # place_route.sh ends with status 0 only when nextpnr met every clock without
  # a waiver, the shell compare found no cell moved, every flip-flop's data
  # select matches its input and the routed crossing check passed
  failed=0
  for index in 0 1 2 3; do
    seed=$((index + 1))
    if wait "${pids[$index]}"; then
      echo "release: $variant seed $seed passed"
    else
      echo "release: $variant seed $seed failed (see $out/$variant.seed$seed.out)" >&2
      failed=1
    fi
  done
  test "$failed" = 0
done

# -- locked shell across the two images
SHELL_RTL="$(find rtl/pkg rtl/common rtl/shell rtl/rx rtl/sram rtl/mac rtl/control -name '*.sv' | sort | tr '\n' ' ')" \
REST_RTL="rtl/pkg/readout_pkg.sv rtl/sram/sram_config_pkg.sv $(find rtl/common rtl/pipeline rtl/stripe rtl/merge rtl/top rtl/variant/counting -name '*.sv' | sort | tr '\n' ' ')" \
  flow/shell_lock.sh "$out/shell_lock" 1 2
echo "release: every step passed for $(cat "$out/commit.txt")"
