#!/usr/bin/env bash
# =============================================================================
# compare_ports.sh : merge unit ports cycle by cycle against a revision
# =============================================================================
# usage: compare_ports.sh REVISION
set -euo pipefail

revision=$1
root=$(realpath ../../..)
build=$(realpath -m "${BUILD:-$root/build/merge/unit}")/compare
rm -rf "$build" && mkdir -p "$build/old" "$build/new"

# -- sources of both trees
for file in rtl/pkg/readout_pkg.sv rtl/merge/merge_fifo.sv rtl/merge/merge_moments.sv rtl/merge/merge_unit.sv; do
  git -C "$root" show "$revision:$file" > "$build/old/$(basename "$file")"
  cp "$root/$file" "$build/new/"
done

# -- both testbenches, traced, with the flood frames of the seam load cases
model=$root/model
flood="$model/studies/chain.cpp $model/src/tracks.cpp $model/src/estimator.cpp"
for tree in old new; do
  verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-UNUSEDPARAM -O2 \
    -CFLAGS "-std=c++17 -O2 -DFLOOD_FRAMES -I$model/include -I$model/studies" \
    --top-module merge_unit -GTIMEOUT_CYCLES=2048 -Mdir "$build/$tree/obj" \
    "$build/$tree"/readout_pkg.sv "$build/$tree"/merge_fifo.sv "$build/$tree"/merge_moments.sv \
    "$build/$tree"/merge_unit.sv tb_merge.cpp $flood -o tb > "$build/$tree/build.log" 2>&1 \
    || { tail -n 20 "$build/$tree/build.log"; exit 1; }
  MERGE_PORT_TRACE="$build/$tree/ports.txt" "$build/$tree/obj/tb" > "$build/$tree/tb.log" || true
  MERGE_PORT_TRACE="$build/$tree/ports.txt" "$build/$tree/obj/tb" seam_load > "$build/$tree/tb_seam_load.log" || true
  [ -s "$build/$tree/ports.txt" ] || { echo "compare_ports: no trace from $tree"; exit 1; }
done

# -- verdict
events=$(wc -l < "$build/new/ports.txt")
if cmp -s "$build/old/ports.txt" "$build/new/ports.txt"; then
  echo "compare_ports: identical, $events port events"
else
  echo "compare_ports: differ from $revision"
  diff "$build/old/ports.txt" "$build/new/ports.txt" | head -n 10 || true
  exit 1
fi
