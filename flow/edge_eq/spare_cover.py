#!/usr/bin/env python3
"""Spare cluster points by a greedy cover of the row points"""

import argparse
import heapq

import numpy as np


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", required=True, help="row points, one 'x y' line each, in database units")
    parser.add_argument("--seeds", required=True, help="points that must hold a cluster, one 'x y' line each")
    parser.add_argument("--limit", type=float, required=True, help="reach of a cluster centre (x + y), database units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    samples = np.loadtxt(args.samples, ndmin=2)
    seeds = np.loadtxt(args.seeds, ndmin=2) if open(args.seeds).read().strip() else np.zeros((0, 2))
    if len(samples) == 0:
        raise SystemExit("spare cover: no row points")
    print("spare cover: %d row points, %d seeds, reach %.0f" % (len(samples), len(seeds), args.limit))

    # Candidates are the row points themselves, and each covers the row points within the reach
    order = np.argsort(samples[:, 0], kind="stable")
    xs = samples[order, 0]
    reached = []
    for index in range(len(samples)):
        x, y = samples[index]
        low = np.searchsorted(xs, x - args.limit, "left")
        high = np.searchsorted(xs, x + args.limit, "right")
        near = order[low:high]
        distance = np.abs(samples[near, 0] - x) + np.abs(samples[near, 1] - y)
        reached.append(near[distance <= args.limit])

    # Take the seeds first, then the candidate that reaches the most uncovered points, until all are reached
    covered = np.zeros(len(samples), dtype=bool)
    points = []
    for x, y in seeds:
        distance = np.abs(samples[:, 0] - x) + np.abs(samples[:, 1] - y)
        nearest = int(np.argmin(distance))
        points.append(samples[nearest])
        covered[reached[nearest]] = True
    heap = [(-len(members), index) for index, members in enumerate(reached)]
    heapq.heapify(heap)
    while not covered.all():
        gain, index = heapq.heappop(heap)
        fresh = int(np.count_nonzero(~covered[reached[index]]))
        if fresh == 0:
            continue
        if heap and fresh < -heap[0][0]:
            heapq.heappush(heap, (-fresh, index))
            continue
        points.append(samples[index])
        covered[reached[index]] = True
    print("spare cover: %d points by the greedy cover" % len(points))

    # Drop a point, the latest first, wherever the others reach every row point that it reaches
    chosen = [int(np.argmin(np.abs(samples[:, 0] - x) + np.abs(samples[:, 1] - y))) for x, y in points]
    count = np.zeros(len(samples), dtype=int)
    for index in chosen:
        count[reached[index]] += 1
    kept = []
    for position in range(len(chosen) - 1, -1, -1):
        index = chosen[position]
        if position >= len(seeds) and np.all(count[reached[index]] >= 2):
            count[reached[index]] -= 1
        else:
            kept.append(samples[index])
    points = kept[::-1]
    print("spare cover: %d points once redundant ones are dropped" % len(points))

    with open(args.out, "w") as handle:
        for x, y in points:
            handle.write("%d %d\n" % (x, y))


if __name__ == "__main__":
    main()
