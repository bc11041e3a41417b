#!/usr/bin/env bash
# =============================================================================
# place_route.sh : place, route and pack one image
# =============================================================================
set -euo pipefail

variant=$1
out=$2
seed=${3:-1}
top=${TOP:-camera_top}
router=${ROUTER:-router1}
run="$out/seed$seed"
mkdir -p "$run"

# ALLOW_FAIL=1 lets an exploratory run finish with failing timing; release runs never set it.
extra=()
if [ "${ALLOW_FAIL:-0}" = 1 ]; then extra+=(--timing-allow-fail); fi

# FLOORPLAN=1 holds each stripe channel and the sys units in boxes (flow/floorplan.py).
place_extra=()
regions=()
if [ "${FLOORPLAN:-0}" = 1 ]; then
  place_extra+=(--pre-place flow/floorplan.py)
  regions=("$run/regions.txt")
  export FLOORPLAN_REGIONS="$run/regions.txt"
fi

# SHELL_MAP fixes every shell cell to the site the map gives (flow/apply_shell_placement.py).
if [ -n "${SHELL_MAP:-}" ]; then
  export SHELL_MAP=$(realpath "$SHELL_MAP")
  place_extra+=(--pre-place flow/apply_shell_placement.py)
fi

# -- placement
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$out/$top.json" --lpf constraints/camera_top.lpf \
  --placer "${PLACER:-static}" --seed "$seed" --no-route \
  --write "$run/placed.json" --log "$run/place.log" --quiet \
  "${place_extra[@]}" "${extra[@]}" ${NEXTPNR_ARGS:-}
echo "place: $(( $(date +%s) - start )) s" | tee "$run/elapsed.txt"

# nextpnr can log a failed validity check after placement and still exit 0
if grep -q '^ERROR:' "$run/place.log"; then
  grep '^ERROR:' "$run/place.log" >&2
  echo "place_route: placement failed (see $run/place.log)" >&2
  exit 1
fi

# a flip-flop fed on DI away from its LUT cannot be routed, which nextpnr's
# router reports only after hours (a fixed shell map once caused it)
python3 flow/check_lut_pairs.py "$run/placed.json" | tail -n 4

# -- routing
# nextpnr takes its settings from the placed netlist when it resumes, so the
# router and the timing waiver are set there rather than on the command line.
python3 - "$run/placed.json" "$router" "${ALLOW_FAIL:-0}" <<'PY'
import json, sys
path, router, allow_fail = sys.argv[1:]
design = json.load(open(path))
for module in design["modules"].values():
    if "settings" in module:
        module["settings"]["router"] = router
        module["settings"].pop("timing/allowFail", None)
        if allow_fail == "1":
            module["settings"]["timing/allowFail"] = "1".zfill(32)
json.dump(design, open(path, "w"))
PY
# A run that misses a clock still writes its netlist and report; the reports
# below are made from them and the script ends with nextpnr's status.
start=$(date +%s)
route_status=0
PLACE_LOG="$run/place.log" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$run/placed.json" --lpf constraints/camera_top.lpf \
  --no-pack --no-place --pre-route flow/route_clocks.py --router "$router" \
  --report "$run/report.json" --detailed-timing-report \
  --write "$run/routed.json" --textcfg "$run/$top.config" \
  --log "$run/nextpnr.log" --quiet "${extra[@]}" || route_status=$?
test -f "$run/routed.json" -a -f "$run/report.json"
echo "route: $(( $(date +%s) - start )) s" | tee -a "$run/elapsed.txt"

# -- shell compare against the map
if [ -n "${SHELL_MAP:-}" ]; then
  python3 flow/compare_shell_placement.py --map "$SHELL_MAP" "$run/routed.json" | tee "$run/shell_compare.txt"
fi

# -- each flip-flop's data select (SD) in the configuration against its data port,
#    which the shell map can move from DI to M
ff_status=0
python3 flow/check_ff_inputs.py "$run/routed.json" "$run/$top.config" | tail -n 4 || ff_status=1

# -- bitstream, only from a run that met timing or was allowed to fail
if [ "$route_status" = 0 ]; then
  ecppack --compress "$run/$top.config" "$run/$top.bit"
fi

# -- reports
# without the waiver the summary also fails on a hold violation, which does not
# change nextpnr's status
flags=(--require-pass)
if [ "${ALLOW_FAIL:-0}" = 1 ]; then flags=(--allow-fail-used); fi
timing_status=0
python3 flow/timing_report.py "$run/report.json" "$run/nextpnr.log" "${flags[@]}" > "$run/summary.txt" \
  || timing_status=$?
python3 flow/placement_png.py "$run/routed.json" "$run/placement.png" 4 "${regions[@]}"
cat "$run/summary.txt"

# -- the worst paths of the two fabric clocks, routed delays read back from nextpnr
NET_DELAYS="$run/net_delays.tsv" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$run/routed.json" --lpf constraints/camera_top.lpf --no-pack --no-place --no-route \
  --run flow/net_delays.py --log "$run/net_delays.log" --quiet
for clock in stripe_clk sys_clk; do
  python3 flow/path_list.py "$run/routed.json" "$run/net_delays.tsv" "$clock" 40
done > "$run/paths.txt"
head -n 12 "$run/paths.txt"

# -- routed crossing check; a failure ends the run with status 1 after the reports
crossing_status=0
python3 flow/crossings.py "$run/report.json" "$out/$top.json" > "$run/crossings.txt" || crossing_status=1
tail -n 1 "$run/crossings.txt"

if [ "$route_status" != 0 ]; then
  echo "place_route: nextpnr ended with status $route_status (see $run/nextpnr.log)" >&2
  exit "$route_status"
fi
if [ "$timing_status" != 0 ]; then
  echo "place_route: the timing summary failed with status $timing_status (see $run/summary.txt)" >&2
  rm -f "$run/$top.bit"
  exit 1
fi
if [ "$ff_status" != 0 ]; then
  echo "place_route: a flip-flop's data select differs from its input (see check_ff_inputs above)" >&2
  rm -f "$run/$top.bit"
  exit 1
fi
if [ "$crossing_status" != 0 ]; then
  echo "place_route: the routed crossing check failed (see $run/crossings.txt)" >&2
  rm -f "$run/$top.bit"
  exit 1
fi
