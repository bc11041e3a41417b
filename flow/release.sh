#!/usr/bin/env bash
# =============================================================================
# release.sh : every release result from committed files
# =============================================================================
# usage: release.sh OUTDIR
# Runs from a clean checkout. The eight routing runs start first and the other
# steps run beside them; every step is reported whatever its result.
set -uo pipefail

out=$(realpath -m "${1:-build/release}")
mkdir -p "$out/steps"
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "release: the checkout has uncommitted changes" >&2
  exit 1
fi

# Both images are placed around the committed shell placement, with the
# floorplan the Makefile sets. The first seed of RELEASE_SEEDS is the
# committed seed.
shell_map=constraints/shell_placement.json
floorplan=${FLOORPLAN:?release: FLOORPLAN is not set}
read -r -a seeds <<< "${RELEASE_SEEDS:?release: RELEASE_SEEDS is not set}"
shell_sha256=${SHELL_SHA256:?release: SHELL_SHA256 is not set}
images=(counting event)
if [ ! -f "$shell_map" ]; then
  echo "release: no committed shell placement ($shell_map)" >&2
  exit 1
fi
if [ "${#seeds[@]}" -ne 4 ]; then
  echo "release: RELEASE_SEEDS needs the committed seed and three others" >&2
  exit 1
fi

# -- commit, trees and tools
{
  echo "commit       $(git rev-parse HEAD)"
  for tree in rtl constraints flow; do
    printf 'tree %-12s %s\n' "$tree/" "$(git rev-parse "HEAD:$tree")"
  done
  echo "shell map    $(sha256sum "$shell_map" | cut -d ' ' -f 1)"
  echo "yosys        $(yosys -V)"
  echo "nextpnr-ecp5 $(nextpnr-ecp5 --version 2>&1 | head -n 1)"
  echo "ecppack      $(ecppack --help 2>&1 | grep -m 1 Trellis)"
  echo "verilator    $(verilator --version)"
  echo "iverilog     $(iverilog -V 2>&1 | head -n 1)"
  echo "g++          $(g++ --version | head -n 1)"
  echo "python3      $(python3 --version)"
  echo "started      $(date -u '+%Y-%m-%d %H:%M:%S UTC')"
} > "$out/versions.txt"
cat "$out/versions.txt"

# step NAME COMMAND...: runs one step, logs it and records its status
step() {
  local name=$1 start status
  shift
  start=$(date +%s)
  "$@" > "$out/steps/$name.log" 2>&1
  status=$?
  printf '%-28s %4s %6s s\n' "$name" "$status" "$(( $(date +%s) - start ))" >> "$out/steps.txt"
  echo "release: $name ended with status $status"
}

# -- both images on four seeds, side by side, no timing waiver
# place_route.sh ends with status 0 only when nextpnr met every clock without
# a waiver and without a hold violation, every flip-flop's data select matches
# its input and the routed crossing check passed; the shell compare is read
# from each run's folder.
route_image() {
  local variant=$1 seed pids=()
  step "synth_$variant" flow/synth_joined.sh "$variant" "$out/$variant"
  for seed in "${seeds[@]}"; do
    (
      FLOORPLAN="$floorplan" SHELL_MAP="$shell_map" \
        flow/place_route.sh "$variant" "$out/$variant" "$seed" > "$out/$variant.seed$seed.out" 2>&1
      echo $? > "$out/$variant.seed$seed.status"
    ) &
    pids+=($!)
  done
  wait "${pids[@]}"
}
routes=()
for variant in "${images[@]}"; do
  route_image "$variant" &
  routes+=($!)
done

# -- tests and models: CI's own entry point, then the models
chain_tests() {
  step ci .ci/run
  step model make model BUILD="$out/model"
  for variant in "${images[@]}"; do
    step "fourstate_$variant" make -C tests/fourstate run faults VARIANT="$variant" BUILD="$out/fourstate_$variant"
  done
  for variant in "${images[@]}"; do
    step "netlist_smoke_$variant" make -C tests/tb netlist-smoke VARIANT="$variant" BUILD="$out/tb_$variant" \
      NETLIST_BUILD="$out/netlist"
  done
}

# -- unit timing, then line coverage of each image and of both
chain_coverage() {
  step ooc env PARALLEL=3 flow/ooc_units.sh "$out/ooc"
  for variant in "${images[@]}"; do
    step "coverage_$variant" make -C tests/tb coverage VARIANT="$variant" BUILD="$out/tb_$variant"
  done
  step coverage_union tests/tb/coverage_report.sh "$out/coverage_union" rtl \
    "$out/tb_counting/coverage/merged.dat" "$out/tb_event/coverage/merged.dat"
}

# -- full-size runs at the stated rates and doses
chain_sustained() {
  step sustained_counting make -C tests/tb sustained VARIANT=counting BUILD="$out/tb_counting"
  step sustained_event make -C tests/tb sustained VARIANT=event BUILD="$out/tb_event"
  step sustained_event_rate make -C tests/tb sustained VARIANT=event BUILD="$out/tb_event" \
    SUSTAINED_CASE="$PWD/tests/cases/sustained_event_rate.case"
  for dose in 0180 0191; do
    step "sustained_event_tracks_$dose" make -C tests/tb sustained VARIANT=event BUILD="$out/tb_event" \
      SUSTAINED_CASE="$PWD/tests/cases/sustained_event_tracks_$dose.case"
  done
}

chain_tests & tests_pid=$!
chain_coverage & coverage_pid=$!
chain_sustained & sustained_pid=$!
wait "${routes[@]}" "$tests_pid" "$coverage_pid" "$sustained_pid"

# -- the release rule on the eight runs
collect=()
for variant in "${images[@]}"; do
  collect+=("$variant" "${seeds[@]}" --)
done
python3 flow/release_runs.py collect "$out" "${collect[@]:0:${#collect[@]}-1}" > "$out/runs.tsv"
rule_status=0
python3 flow/release_runs.py decide "$out/runs.tsv" "${images[@]}" | tee "$out/rule.txt" || rule_status=$?

# -- the shell netlist of both images is the one the map was taken from
shell_status=0
for variant in "${images[@]}"; do
  actual=$(sha256sum "$out/$variant/shell.json" 2>/dev/null | cut -d ' ' -f 1)
  if [ "$actual" = "$shell_sha256" ]; then
    echo "shell netlist of $variant: $actual, the map's source"
  else
    echo "shell netlist of $variant: ${actual:-missing}, not the map's source $shell_sha256"
  fi
done | tee "$out/shell_netlist.txt"
grep -q 'not the map' "$out/shell_netlist.txt" && shell_status=1

# -- flash images from the committed seeds' bitstreams, beside the golden image
#    that GOLDEN_BIT names (the specification's, which is not committed); without
#    it the counting image of this run stands in for it
committed=${seeds[0]}
step flash_images env GOLDEN_BIT="${GOLDEN_BIT:-$out/counting/seed$committed/camera_top.bit}" \
  COUNTING_BIT="$out/counting/seed$committed/camera_top.bit" \
  EVENT_BIT="$out/event/seed$committed/camera_top.bit" flow/flash_images.sh "$out/flash_images"

# -- summary
echo "finished     $(date -u '+%Y-%m-%d %H:%M:%S UTC')" >> "$out/versions.txt"
echo "release: steps (name, status, seconds)"
cat "$out/steps.txt"
failed_steps=$(awk '$2 != 0 { print $1 }' "$out/steps.txt" | tr '\n' ' ')
if [ "$rule_status" = 0 ] && [ "$shell_status" = 0 ] && [ -z "$failed_steps" ]; then
  echo "release: every step passed for $(git rev-parse HEAD)"
  exit 0
fi
echo "release: rule status $rule_status, shell netlist status $shell_status, failed steps: ${failed_steps:-none}"
exit 1
