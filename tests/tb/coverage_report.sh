#!/usr/bin/env bash
# =============================================================================
# coverage_report.sh : merged line coverage of the RTL
# =============================================================================
# usage: coverage_report.sh COVERAGE RTL [MERGED.dat...]
# Without data files it merges COVERAGE/data/*.dat, the runs of one build; with
# them (the merged files of both images) it gives their union.
set -euo pipefail

coverage=$1
rtl=$(realpath "$2")
shift 2
target=${COVERAGE_TARGET:-90}
mkdir -p "$coverage"

inputs=("$@")
if [ "${#inputs[@]}" -eq 0 ]; then
  ls "$coverage/data"/*.dat > /dev/null 2>&1 || { echo "coverage: no coverage data in $coverage/data"; exit 1; }
  inputs=("$coverage/data"/*.dat)
fi
for input in "${inputs[@]}"; do
  test -s "$input" || { echo "coverage: $input is missing or empty"; exit 1; }
done
verilator_coverage --write "$coverage/merged.dat" "${inputs[@]}"

# Each line point carries its file and line. A source line counts once and is
# covered when any of its points was hit. Behavioural primitive models are not
# part of the RTL.
status=0
python3 - "$coverage/merged.dat" "$rtl" "$coverage/uncovered.txt" "$target" > "$coverage/line_coverage.txt" <<'PY' || status=$?
import collections, re, sys
merged, rtl, uncovered_path, target = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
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
    lines[name][int(line)] = lines[name].get(int(line), False) or hit

def ranges(numbers):
    spans, start = [], None
    for number in numbers:
        if start is None:
            start = previous = number
        elif number == previous + 1:
            previous = number
        else:
            spans.append(f"{start}" if start == previous else f"{start}-{previous}")
            start = previous = number
    if start is not None:
        spans.append(f"{start}" if start == previous else f"{start}-{previous}")
    return ", ".join(spans)

total = covered = 0
with open(uncovered_path, "w") as uncovered:
    for name in sorted(lines):
        hits = sum(lines[name].values())
        total += len(lines[name])
        covered += hits
        short = name[len(rtl) + 1:]
        print(f"{short:48s} {hits:6d} of {len(lines[name]):6d}  {100.0 * hits / len(lines[name]):5.1f} %")
        missed = sorted(line for line, hit in lines[name].items() if not hit)
        if missed:
            uncovered.write(f"{short}: {ranges(missed)}\n")
if total == 0:
    print("no RTL lines in the coverage data")
    sys.exit(1)
share = 100.0 * covered / total
print(f"{'rtl total':48s} {covered:6d} of {total:6d}  {share:5.1f} %")
if share < target:
    print(f"coverage: {share:.1f} % is below the {target:g} % target")
    sys.exit(1)
PY
tail -n 2 "$coverage/line_coverage.txt"
exit "$status"
