#!/usr/bin/env python3
# =============================================================================
# blob_rows.py : single-pixel blob rows of the frame number cases
# =============================================================================
import sys

# rows given on the command line, twenty blobs in each stripe of each row
for row in (int(argument) for argument in sys.argv[1:]):
    shift = 1 if row % 4 == 2 else 0
    for stripe in range(8):
        for i in range(20):
            print(f"blob {128 * stripe + 3 + 6 * i + shift} {row} {200 + 10 * (i % 10)}")
