#!/usr/bin/env python3
# =============================================================================
# release_runs.py : release routing runs, collected and judged
# =============================================================================
"""Usage: release_runs.py collect OUTDIR IMAGE SEED... [-- IMAGE SEED...] > TABLE.tsv
       release_runs.py decide TABLE.tsv IMAGE...

collect reads the run folders that flow/release.sh leaves (OUTDIR/IMAGE/seedN
and OUTDIR/IMAGE.seedN.out and .status) into one row a run. The first seed of
each image is its committed seed. A figure that cannot be read is written as
"-", and a run with any "-" is not met.

decide applies the release rule: an image passes when its committed seed and
at least one of its other seeds meet every clock, hold too, with 0 shell cells
moved, every routed crossing passed, every flip-flop's data select equal to
its input and a bitstream written, and when it has exactly four runs. The
release passes when every image named passes. Exits 1 when it fails, 2 on a
table that cannot be read.
"""
import csv
import hashlib
import os
import re
import sys

COLUMNS = ["image", "seed", "role", "status", "clocks", "hold", "shell_cells", "shell_moved",
           "crossings_passed", "crossings_failed", "ff_checked", "ff_differ",
           "comb", "ff", "ebr", "mult", "io", "bitstream_sha256"]
RUNS_PER_IMAGE = 4


def read(path):
    try:
        return open(path).read()
    except OSError:
        return None


def search(pattern, text, groups=1):
    match = re.search(pattern, text or "", re.M)
    if not match:
        return ["-"] * groups if groups > 1 else "-"
    return list(match.groups()) if groups > 1 else match.group(1)


def collect_run(out, image, seed, role):
    run = os.path.join(out, image, f"seed{seed}")
    summary = read(os.path.join(run, "summary.txt"))
    status = (read(os.path.join(out, f"{image}.seed{seed}.status")) or "-").strip() or "-"
    log = read(os.path.join(out, f"{image}.seed{seed}.out"))

    # clocks as name=achieved/target/verdict
    clocks = []
    for name, achieved, target, verdict in re.findall(
            r"^  (\S+)\s+([\d.]+) MHz  target\s+([\d.]+) MHz  (PASS|FAIL)$", summary or "", re.M):
        name = re.sub(r"^\$glbnet\$", "", name).replace("$TRELLIS_IO_IN", "")
        clocks.append(f"{name}={achieved}/{target}/{verdict}")
    row = {"image": image, "seed": str(seed), "role": role, "status": status,
           "clocks": ",".join(clocks) or "-",
           "hold": search(r"violations in the final analysis: (\d+)", summary)}

    shell = read(os.path.join(run, "shell_compare.txt"))
    row["shell_cells"], row["shell_moved"] = search(r"(\d+) shell cells, (\d+) differ", shell, 2)
    crossings = read(os.path.join(run, "crossings.txt"))
    row["crossings_passed"], row["crossings_failed"] = search(
        r"^crossings: (\d+) passed, (\d+) failed", crossings, 2)
    row["ff_checked"], row["ff_differ"] = search(
        r"check_ff_inputs: (\d+) flip-flops with one data input, (\d+) with the other", log, 2)
    for column, resource in (("comb", "TRELLIS_COMB"), ("ff", "TRELLIS_FF"), ("ebr", "DP16KD"),
                             ("mult", "MULT18X18D"), ("io", "TRELLIS_IO")):
        row[column] = search(rf"^  {resource}\s+(\d+) /", summary)
    bitstream = os.path.join(run, "camera_top.bit")
    row["bitstream_sha256"] = (hashlib.sha256(open(bitstream, "rb").read()).hexdigest()
                               if os.path.isfile(bitstream) else "-")
    return row


def collect(argv):
    if len(argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    out, groups, group = argv[0], [], []
    for word in argv[1:]:
        if word == "--":
            groups.append(group)
            group = []
        else:
            group.append(word)
    groups.append(group)
    writer = csv.DictWriter(sys.stdout, COLUMNS, delimiter="\t", lineterminator="\n")
    writer.writeheader()
    for group in groups:
        if len(group) < 2:
            print("release_runs: each image needs its seeds", file=sys.stderr)
            return 2
        image, seeds = group[0], group[1:]
        for index, seed in enumerate(seeds):
            writer.writerow(collect_run(out, image, seed, "committed" if index == 0 else "other"))
    return 0


def met(row):
    """Reasons a run is not met, empty when it is."""
    unknown = {column for column in COLUMNS if row.get(column, "-") in ("-", "", None)}
    reasons = [f"{column} unknown" for column in COLUMNS if column in unknown]
    if "status" not in unknown and row["status"] != "0":
        reasons.append(f"flow status {row['status']}")
    if "clocks" not in unknown:
        failing = [clock.split("=")[0] for clock in row["clocks"].split(",") if not clock.endswith("/PASS")]
        if failing:
            reasons.append("missed " + " ".join(failing))
    for column, text in (("hold", "hold violations"), ("shell_moved", "shell cells moved"),
                         ("crossings_failed", "crossings failed"), ("ff_differ", "data selects differ")):
        if column in unknown:
            continue
        if not row[column].isdigit():
            reasons.append(f"{column} unreadable")
        elif int(row[column]) != 0:
            reasons.append(f"{row[column]} {text}")
    return reasons


def decide(argv):
    if len(argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        rows = list(csv.DictReader(open(argv[0]), delimiter="\t"))
    except OSError as error:
        print(f"release_runs: {error}", file=sys.stderr)
        return 2
    if not rows or any(column not in rows[0] for column in COLUMNS):
        print(f"release_runs: {argv[0]} has no run table", file=sys.stderr)
        return 2

    failed = []
    for image in argv[1:]:
        runs = [row for row in rows if row["image"] == image]
        committed = [row for row in runs if row["role"] == "committed"]
        others = [row for row in runs if row["role"] == "other"]
        for row in runs:
            reasons = met(row)
            print(f"{image} seed {row['seed']} ({row['role']}): "
                  f"{'met' if not reasons else 'not met, ' + '; '.join(reasons)}")
        if len(runs) != RUNS_PER_IMAGE or len(committed) != 1:
            failed.append(f"{image} has {len(runs)} runs, {len(committed)} committed")
            continue
        if met(committed[0]):
            failed.append(f"{image} committed seed {committed[0]['seed']} not met")
        if not any(not met(row) for row in others):
            failed.append(f"{image} no other seed met")
    if failed:
        print("release rule: FAIL, " + "; ".join(failed))
        return 1
    print("release rule: pass")
    return 0


def main(argv):
    if len(argv) < 2 or argv[1] not in ("collect", "decide"):
        print(__doc__, file=sys.stderr)
        return 2
    return collect(argv[2:]) if argv[1] == "collect" else decide(argv[2:])


if __name__ == "__main__":
    sys.exit(main(sys.argv))
