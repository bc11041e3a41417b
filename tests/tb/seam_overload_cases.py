#!/usr/bin/env python3
# =============================================================================
# seam_overload_cases.py : writes the seam overload case files
# =============================================================================
import random
import sys
from pathlib import Path

HEAD = """\
# {name}.txt : THRESHOLD 0 frames that overload every seam, then dark frames
#
# Written by tests/tb/seam_overload_cases.py.
#
# The offset table holds random values (a column spread of 60 ADU around the
# dark level), THRESHOLD is 0 and HIT_LEVEL 20. Dark frames send the offsets
# exactly, so every corrected pixel is 0 and none is foreground. The two
# overloaded frames send 40 ADU above the offsets with noise, tracks at 0.01
# electrons per pixel and twenty pixels at raw 4 or 1019. Every other pixel is
# then foreground, so one blob spans every stripe and every seam, and the seam
# FIFOs overflow. One-row dark frames follow at once before, between and after
# the two, so the merge unit and the sort fall behind and some dark frames are
# reported not held.
#
# The overloaded frames may lose their blob only to counted pixel ring and
# fragment table overflows. A seam loss is counted in the token that follows
# it, so the dark frames after an overloaded frame may carry those counts, but
# never a record. Every frame must get its marker, in order. A dark frame of 60
# rows, held or not as the sort's rule allows, outlasts the merge unit's
# time-out, and the two frames after it must equal the model, their blobs
# across the seams included.

threshold 0
column_spread 60 {spread}
calibrate
{variant}

bench markers_in_order

noise 0
"""

TAIL = """\
# blobs inside a stripe and across the seams 127/128 and 511/512
frame {first} rows 40 10
blob 60 42 120 3 2
blob 126 44 90 4 3
blob 509 46 150 5 2
blob 900 47 70 2 2
end

frame {second} rows 60 10
blob 250 61 110 2 3
blob 638 65 130 4 2
blob 767 63 80 3 3
end
"""

COUNTING = "counting frames_per_fraction 16 lines 32"

# name, variant line, column spread seed, (first row, rows, dark frames after)
# of each overloaded frame, pixel seed
CASES = [
    ("event_seam_overload", "event", 3417, [(0, 9, 8), (200, 5, 12)], 34),
    ("seam_overload", COUNTING, 5120, [(0, 12, 8), (400, 3, 12)], 77),
    ("event_seam_overload_7_10", "event", 2024, [(50, 7, 8), (700, 10, 12)], 123),
    ("seam_overload_7_10", COUNTING, 2024, [(50, 7, 8), (700, 10, 12)], 123),
]


def case_text(name, variant, spread, overloads, seed):
    draw = random.Random(seed)
    blocks = [HEAD.format(name=name, spread=spread, variant=variant)]
    number = 0

    def dark_frame(row, late):
        nonlocal number
        losses = "bench allow_losses ring fragment\n" if late else ""
        blocks.append(f"frame {number} rows {row} 1\nbench hold_by_timing\n{losses}end\n")
        number += 1

    for i in range(4):
        dark_frame(10 + i, False)

    # twenty distinct pixels a frame, alternately raw 4 and 1019
    for k, (first, rows, after) in enumerate(overloads):
        pixels = set()
        while len(pixels) < 20:
            pixels.add((draw.randrange(1024), first + draw.randrange(rows)))
        pixels = sorted(pixels, key=lambda p: (p[1], p[0]))
        lines = [f"pixel {x} {y} {4 if i % 2 == 0 else 1019}" for i, (x, y) in enumerate(pixels)]
        blocks.append(f"# overloaded frame of {rows} rows\ndark 140\nnoise 3\n")
        blocks.append(f"frame {number} rows {first} {rows}\ntracks {round(0.01 * rows * 1024)}\n" +
                      "\n".join(lines) + "\nbench allow_losses ring fragment\nend\n")
        number += 1
        blocks.append("dark 100\nnoise 0\n")
        for i in range(after):
            dark_frame(300 + 20 * k + i, True)

    blocks.append(f"# the burst has passed when this frame ends\nframe {number} rows 500 60\n"
                  "bench hold_by_timing\nend\n")
    blocks.append(TAIL.format(first=number + 1, second=number + 2))
    return "\n".join(blocks)


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else Path(__file__).resolve().parents[1] / "cases")
    for name, variant, spread, overloads, seed in CASES:
        (folder / f"{name}.txt").write_text(case_text(name, variant, spread, overloads, seed))


if __name__ == "__main__":
    main()
