#!/usr/bin/env python3
# =============================================================================
# draw.py : draw new rows of the planted-fault table
# =============================================================================
"""Draw fault rows from the committed sources and append them to the table."""

import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import operators  # noqa: E402
from apply import FIELDS, neighbours, read_table, write_table  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")


def git(*args):
    return subprocess.run(["git", "-C", str(ROOT), *args], check=True, capture_output=True,
                          text=True).stdout


def committed_files(commit, pool):
    names = git("ls-tree", "-r", "--name-only", commit).splitlines()
    return sorted(name for name in names if operators.pool_of(name) == pool)


def package_pins():
    data = json.loads(IODB.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    return {name: ((loc["row"], loc["col"], loc["pio"]), meta.get((loc["row"], loc["col"], loc["pio"]), {}).get("bank"))
            for name, loc in data["packages"]["CABGA381"].items()}


def free_sites(pins, lpf_lines, site):
    """Package pins in the bank of SITE that the constraints leave unused, pair partners of used pins excluded."""
    used = set(re.findall(r'SITE\s+"(\w+)"', "\n".join(lpf_lines)))
    partner = {"A": "B", "B": "A", "C": "D", "D": "C"}
    taken = {(pins[s][0][0], pins[s][0][1], partner.get(pins[s][0][2])) for s in used if s in pins}
    bank = pins[site][1] if site in pins else None
    return sorted(name for name, (key, pin_bank) in pins.items()
                  if pin_bank == bank and name not in used and key not in taken)


def applicable(name, lines, index, pins):
    sites = operators.line_sites(name, lines, index, {"new_site": "-"})
    if sites and name == "pin_move":
        # a full bank leaves no site to move to
        current = re.search(r'SITE\s+"(\w+)"', lines[index]).group(1)
        return bool(free_sites(pins, lines, current))
    return bool(sites)


def draw_row(pool, seed, commit, texts, taken, pins):
    rng = random.Random(seed)
    candidates = [(path, i) for path in sorted(texts) for i in range(len(texts[path]))
                  if any(applicable(name, texts[path], i, pins) for name in operators.operators_for(pool))]
    if not candidates:
        raise SystemExit(f"draw: no line of pool {pool} takes an operator")
    path, index = rng.choice(candidates)
    lines = texts[path]
    names = [name for name in operators.operators_for(pool) if applicable(name, lines, index, pins)]
    name = rng.choice(names)

    context = {}
    if name == "pin_move":
        current = re.search(r'SITE\s+"(\w+)"', lines[index]).group(1)
        context["new_site"] = rng.choice(free_sites(pins, lines, current))
    sites = operators.line_sites(name, lines, index, context)
    site = rng.randrange(len(sites))
    faulted = operators.apply_site(lines[index], sites[site])
    before, after = neighbours(lines, index)
    key = (path, lines[index].strip(), name, str(site))
    if key in taken:
        return None
    return {
        "id": "", "pool": pool, "file": path, "line": str(index + 1), "text": lines[index].strip(),
        "before": before, "after": after, "operator": name, "site": str(site),
        "faulted": faulted.strip(), "check": operators.owning_check(path), "seed": str(seed),
        "commit": commit[:12], "status": "active", "note": "",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=str(ROOT / "tests/faults/table.csv"))
    parser.add_argument("--pool", choices=["rtl", "constraints", "flow"], required=True)
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--commit", default="HEAD")
    parser.add_argument("--seed", type=int, help="first seed, for trying the script on a scratch table")
    args = parser.parse_args()

    table_path = Path(args.table)
    rows = read_table(table_path) if table_path.exists() else []
    commit = git("rev-parse", args.commit).strip()
    texts = {path: git("show", f"{commit}:{path}").splitlines() for path in committed_files(commit, args.pool)}
    taken = {(row["file"], row["text"], row["operator"], row["site"]) for row in rows}
    pins = package_pins() if args.pool == "constraints" else {}

    # seeds continue from the table, so a later draw never reuses one
    seed = max((int(row["seed"]) for row in rows), default=0) + 1
    if args.seed is not None:
        seed = args.seed
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    added = 0
    while added < args.count:
        row = draw_row(args.pool, seed, commit, texts, taken, pins)
        seed += 1
        if row is None:
            continue
        row["id"] = str(next_id)
        next_id += 1
        rows.append(row)
        taken.add((row["file"], row["text"], row["operator"], row["site"]))
        added += 1
        print(f"row {row['id']}: {row['file']}:{row['line']} {row['operator']}: {row['faulted']}")

    table_path.parent.mkdir(parents=True, exist_ok=True)
    write_table(table_path, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
