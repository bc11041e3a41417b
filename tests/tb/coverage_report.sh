#!/usr/bin/env bash
# =============================================================================
# coverage_report.sh : merged line coverage of the RTL
# =============================================================================
set -euo pipefail

coverage=$1
rtl=$(realpath "$2")
data=$coverage/data

ls "$data"/*.dat > /dev/null 2>&1 || { echo "coverage: no coverage data in $data"; exit 1; }
verilator_coverage --write "$coverage/merged.dat" "$data"/*.dat

# Each line point carries its file and line. A source line counts once and is
# covered when any of its points was hit. Behavioural primitive models are not
# part of the RTL.
python3 - "$coverage/merged.dat" "$rtl" > "$coverage/line_coverage.txt" <<'PY'
import collections, re, sys
merged, rtl = sys.argv[1], sys.argv[2]
lines = collections.defaultdict(dict)
for text in open(merged, encoding='latin-1'):
    if not text.startswith('C '):
        continue
    key, count = text[2:].rsplit(' ', 1)
    fields = dict(re.findall(r"\x01(\w+)\x02([^\x01']*)", key))
    name, line = fields.get('f', ''), fields.get('l', '')
    if not name.startswith(rtl + '/') or '/sim/' in name[len(rtl):] or not line:
        continue
    hit = int(count) > 0
    lines[name][line] = lines[name].get(line, False) or hit
total = covered = 0
for name in sorted(lines):
    hits = sum(lines[name].values())
    total += len(lines[name])
    covered += hits
    print(f"{name[len(rtl) + 1:]:48s} {hits:6d} of {len(lines[name]):6d}  {100.0 * hits / len(lines[name]):5.1f} %")
if total == 0:
    print("no RTL lines in the coverage data")
    sys.exit(1)
print(f"{'rtl total':48s} {covered:6d} of {total:6d}  {100.0 * covered / total:5.1f} %")
PY
tail -n 1 "$coverage/line_coverage.txt"
