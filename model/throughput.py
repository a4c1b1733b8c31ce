# ============================================================================
# throughput.py
# Cycle model of the gather arbiter and slip window
# ============================================================================

import argparse
import random
from collections import deque

LANES = 4
BANKS = 8
FIFO_DEPTH = 8
GRANT_TO_ISSUE = 3


def simulate(window, cycles, seed):
    rng = random.Random(seed)
    fifos = [deque() for _ in range(LANES)]
    popped = [0] * LANES
    issued = 0
    ready_at = [dict() for _ in range(LANES)]
    issues = 0

    for cycle in range(cycles):
        # requests from the FIFO heads
        requests = [[] for _ in range(BANKS)]
        for lane in range(LANES):
            distance = popped[lane] - issued
            if fifos[lane] and distance < window:
                requests[fifos[lane][0] % BANKS].append((distance, lane))

        # one grant per bank, smallest distance then lowest lane
        grants = [min(r)[1] for r in requests if r]

        # issue when every lane holds the codeword at the issue position
        issue = all(ready_at[lane].get(issued, cycles) <= cycle for lane in range(LANES))

        # beat accepted when every FIFO had space at the start of the cycle
        accept = all(len(f) < FIFO_DEPTH for f in fifos)

        # end of cycle
        for lane in grants:
            fifos[lane].popleft()
            ready_at[lane][popped[lane]] = cycle + GRANT_TO_ISSUE
            popped[lane] += 1
        if issue:
            for lane in range(LANES):
                del ready_at[lane][issued]
            issued += 1
            issues += 1
        if accept:
            for f in fifos:
                f.append(rng.randrange(1024))

    return issues / cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=100_000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("windows", type=int, nargs="*", default=[3, 4, 6, 8])
    args = parser.parse_args()
    for window in args.windows:
        rate = simulate(window, args.cycles, args.seed)
        print(f"window {window}  {100.0 * rate:5.1f} % of peak")


if __name__ == "__main__":
    main()
