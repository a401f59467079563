#!/usr/bin/env python3
"""Stash entries needed by 128 keys in a slice's two-way bucket table."""
import random
import sys

BUCKETS = 256
KEYS = 128
DRAWS = int(sys.argv[1]) if len(sys.argv) > 1 else 100000


def stash_use(rng, skewed):
    taken = [[False] * BUCKETS, [False] * BUCKETS]
    stash = 0
    for _ in range(KEYS):
        index0 = rng.randrange(BUCKETS)
        index1 = rng.randrange(BUCKETS) if skewed else index0
        if not taken[0][index0]:
            taken[0][index0] = True
        elif not taken[1][index1]:
            taken[1][index1] = True
        else:
            stash += 1
    return stash


rng = random.Random(1)
for skewed in (True, False):
    counts = {}
    for _ in range(DRAWS):
        used = stash_use(rng, skewed)
        counts[used] = counts.get(used, 0) + 1
    mean = sum(k * v for k, v in counts.items()) / DRAWS
    within = {limit: sum(v for k, v in counts.items() if k <= limit) / DRAWS for limit in (3, 4, 6, 8)}
    label = "skewed" if skewed else "shared"
    print(f"{label}: mean {mean:.2f}, " + ", ".join(f"<= {k}: {100 * p:.3f}%" for k, p in within.items()))
