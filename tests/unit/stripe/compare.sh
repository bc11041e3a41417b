#!/usr/bin/env bash
# =============================================================================
# compare.sh : channel outputs cycle by cycle against a reference commit
# =============================================================================
# usage: compare.sh COMMIT [OUTDIR]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
reference=${1:?usage: compare.sh COMMIT [OUTDIR]}
out=$(realpath -m "${2:-$root/build/unit/stripe_compare}")
rm -rf "$out"
mkdir -p "$out/reference/source"
git -C "$root" archive "$reference" rtl | tar -x -C "$out/reference/source"

# -- both versions with the same testbench, every case in both configurations
for side in reference current; do
  source=$out/reference/source
  [ "$side" = current ] && source=$root
  mkdir -p "$out/$side"
  if ! make -C "$here" build ROOT="$source" BUILD="$out/$side/build" > "$out/$side/build.log" 2>&1; then
    echo "$side: build failed"
    exit 1
  fi
  for config in stripe7 stripe0; do
    STRIPE_PORT_LOG="$out/$side/$config.ports" "$out/$side/build/$config/Vstripe_channel" +verilator+rand+reset+2 \
      > "$out/$side/$config.log" 2>&1 || true
  done
done

# -- every transfer and every printed figure must match
status=0
for config in stripe7 stripe0; do
  for side in reference current; do
    if ! grep -qE '^[0-9]+ passed, [0-9]+ failed' "$out/$side/$config.log" || [ ! -s "$out/$side/$config.ports" ]; then
      echo "$config $side: no result line or no transfers"
      status=1
    fi
  done
  transfers=$(wc -l < "$out/reference/$config.ports" || echo 0)
  if cmp -s "$out/reference/$config.ports" "$out/current/$config.ports" \
     && cmp -s "$out/reference/$config.log" "$out/current/$config.log"; then
    echo "$config: $transfers transfers identical"
  else
    echo "$config: DIFFERENT, first difference:"
    diff "$out/reference/$config.ports" "$out/current/$config.ports" | head -n 4 || true
    diff "$out/reference/$config.log" "$out/current/$config.log" | head -n 4 || true
    status=1
  fi
done
exit $status
