#!/usr/bin/env python3
"""Ingress queue occupancy of one slice at two records a cycle with evenly spread keys."""
import random
import sys

SLICES = 8
CYCLES = 4096
DRAWS = int(sys.argv[1]) if len(sys.argv) > 1 else 2000


def chunk_peak(rng):
    queue = 0
    reads = []
    peak = 0
    for cycle in range(CYCLES):
        arrivals = sum(1 for _ in range(2) if rng.randrange(SLICES) == 0)
        queue += arrivals
        peak = max(peak, queue)
        # a lookup may start unless the edge two back was a lookup, whose write owns this edge
        if queue and not (len(reads) >= 2 and reads[-2]):
            queue -= 1
            reads.append(True)
        else:
            reads.append(False)
    return peak


rng = random.Random(1)
peaks = [chunk_peak(rng) for _ in range(DRAWS)]
for depth in (4, 6, 8, 12, 16):
    share = sum(1 for peak in peaks if peak > depth) / DRAWS
    print(f"chunks whose peak exceeds {depth}: {100 * share:.3f}%")
print(f"largest peak in {DRAWS} chunks: {max(peaks)}")
