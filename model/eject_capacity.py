#!/usr/bin/env python3
import argparse
import collections
import random

LAP = 16
DRAW_CYCLES = 4000
DRAW_BACKLOG = 8


# ARRIVAL PATTERNS
# Cycles, counted at the destination, in which a sender's flit may arrive.
PATTERNS = {
    "every second": lambda cycle: cycle % 2 == 0,
    "three of five": lambda cycle: cycle % 5 in (0, 2, 4),
    "two of three": lambda cycle: cycle % 3 != 2,
    "three of four": lambda cycle: cycle % 4 != 3,
    "every": lambda cycle: True,
}


def run(ready, offered, flight, hold_delay, depth, cycles, seed, pattern="every second"):
    """One destination and its only sender. Returns delivered per cycle,
    bounces per delivered flit and the flits left at the sender."""
    rng = random.Random(seed)
    backlog = 0
    in_flight = collections.deque()
    returning = {}
    buffer = collections.deque()
    bounced = set()
    tracker_seen = collections.deque([0] * hold_delay)
    next_flit = 0
    next_delivered = 0
    bounces = 0

    for cycle in range(cycles):
        if rng.random() < offered:
            backlog += 1

        # SENDER
        # A flit reaches the destination only in the pattern's cycles (even
        # cycles for the pacing), into a slot that no bounced flit holds, and
        # none is sent while the hold is seen.
        arrival = cycle + flight
        held = tracker_seen[0] > 0
        if backlog and PATTERNS[pattern](arrival) and not held and arrival not in returning:
            in_flight.append((arrival, next_flit))
            next_flit += 1
            backlog -= 1

        # DESTINATION
        flit = returning.pop(cycle, None)
        if flit is None and in_flight and in_flight[0][0] == cycle:
            flit = in_flight.popleft()[1]
        taken = bool(buffer) and rng.random() < ready
        if flit is not None:
            oldest = flit == min(bounced) if bounced else True
            room = len(buffer) < depth or taken
            if oldest and room:
                buffer.append(flit)
                bounced.discard(flit)
            else:
                bounces += 1
                bounced.add(flit)
                returning[cycle + LAP] = flit
        if taken:
            assert buffer.popleft() == next_delivered
            next_delivered += 1

        tracker_seen.append(len(bounced))
        tracker_seen.popleft()

    return next_delivered / cycles, bounces / max(next_delivered, 1), backlog


def draws_failing(ready, offered, flight, hold_delay, depth, draws):
    failing = 0
    for draw in range(draws):
        rate, share, left = run(ready, offered, flight, hold_delay, depth, DRAW_CYCLES, 1000 + draw)
        if left > DRAW_BACKLOG or share >= 0.1:
            failing += 1
    return failing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draws", type=int, default=64)
    parser.add_argument("--cycles", type=int, default=200000)
    args = parser.parse_args()

    # CASES
    # Agent ready, offered rate, and the sender's flight in cycles: 2 for
    # stop k-1 and 14 for stop k+1. A sender sees a hold 3 cycles after the
    # bounce (two flops and its arbiter). The first group is a sender one
    # cycle away that sees the hold at once, which no stop can beat.
    cases = [
        ("ideal", 0.6, 0.40, 1, 1),
        ("ideal", 0.6, 0.45, 1, 1),
        ("ideal", 0.7, 0.45, 1, 1),
        ("ideal", 0.8, 0.45, 1, 1),
        ("k+1", 0.6, 0.40, 14, 3),
        ("k-1", 0.6, 0.45, 2, 3),
        ("k+1", 0.6, 0.30, 14, 3),
        ("k+1", 0.7, 0.45, 14, 3),
        ("k-1", 0.7, 0.45, 2, 3),
        ("k+1", 0.8, 0.45, 14, 3),
        ("k+1", 0.9, 0.45, 14, 3),
    ]

    print(f"{'pattern':14} {'ready':>5} {'capacity':>8} {'bounce share':>12}")
    for pattern in PATTERNS:
        for ready in (0.6, 0.7):
            capacity, share, _ = run(ready, 1.0, 1, 1, 2, args.cycles, 1, pattern)
            print(f"{pattern:14} {ready:5.2f} {capacity:8.3f} {share:12.3f}")
    print()

    print(f"{'sender':6} {'ready':>5} {'offered':>7} {'entries':>7} {'capacity':>8} "
          f"{'bounce share':>12} {'draws failing':>13}")
    for depth in (2, 4):
        for name, ready, offered, flight, hold_delay in cases:
            capacity, share, _ = run(ready, 1.0, flight, hold_delay, depth, args.cycles, 1)
            failing = draws_failing(ready, offered, flight, hold_delay, depth, args.draws)
            print(f"{name:6} {ready:5.2f} {offered:7.2f} {depth:7d} {capacity:8.3f} "
                  f"{share:12.3f} {failing:6d} of {args.draws}")


if __name__ == "__main__":
    main()
