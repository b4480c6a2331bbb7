#!/usr/bin/env python3
"""Spare cluster sites over a level's registers"""

import argparse
import sys

import numpy as np


def scaled_distances(points, reach, sites):
    """Distance from every point to every site, in units of the point's own reach."""
    dx = points[:, None, 0] - sites[None, :, 0]
    dy = points[:, None, 1] - sites[None, :, 1]
    return np.hypot(dx, dy) / reach[:, None]


def greedy(points, reach):
    """Sites on registers, each taking the most points still uncovered."""
    uncovered = np.ones(len(points), bool)
    candidates = points[:: max(1, len(points) // 1500)]
    sites = []
    while uncovered.any():
        near = scaled_distances(points[uncovered], reach[uncovered], candidates) <= 1.0
        best = candidates[near.sum(0).argmax()]
        sites.append(best)
        uncovered &= np.hypot(*(points - best).T) / reach > 1.0
    return np.array(sites)


def refine(points, reach, sites, rounds):
    """Move each site towards the worst of its own points, then onto the nearest register."""
    sites = sites.copy()
    for _ in range(rounds):
        owner = scaled_distances(points, reach, sites).argmin(1)
        for k in range(len(sites)):
            mine = owner == k
            if not mine.any():
                continue
            own, own_reach = points[mine], reach[mine]
            centre = sites[k]
            for step in range(1, 24):
                worst = (np.hypot(*(own - centre).T) / own_reach).argmax()
                centre = centre + (own[worst] - centre) / (step + 1)
            sites[k] = centre
    for k in range(len(sites)):
        sites[k] = points[np.hypot(*(points - sites[k]).T).argmin()]
    worst = scaled_distances(points, reach, sites).min(1).max()
    return sites, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points", help="lines of x y (um) and 1 for a control register")
    parser.add_argument("sites", help="output, lines of x y (um)")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--control-reach", type=float, required=True)
    args = parser.parse_args()

    data = np.loadtxt(args.points, ndmin=2)
    if data.shape[0] == 0 or data.shape[1] != 3:
        sys.exit(f"FAIL: cannot read registers from {args.points}")
    points = data[:, :2]
    reach = np.where(data[:, 2] > 0, args.control_reach, args.reach)

    # Cover greedily, then drop sites while the rest, moved, still cover
    sites, worst = refine(points, reach, greedy(points, reach), 40)
    print(f"sites: greedy cover {len(sites)} sites, worst {worst:.3f} of the reach")
    if worst > 1.0:
        sites = greedy(points, reach)
        worst = scaled_distances(points, reach, sites).min(1).max()
    while len(sites) > 1:
        trials = []
        for k in range(len(sites)):
            trials.append(refine(points, reach, np.delete(sites, k, 0), 12))
        fewer, fewer_worst = min(trials, key=lambda trial: trial[1])
        if fewer_worst > 1.0:
            break
        sites, worst = fewer, fewer_worst
        print(f"sites: {len(sites)} sites, worst {worst:.3f} of the reach")

    np.savetxt(args.sites, sites, fmt="%.3f")
    print(f"sites: {len(sites)} sites cover {len(points)} registers, {int((data[:, 2] > 0).sum())} of them control, "
          f"worst {worst:.3f} of the reach")


if __name__ == "__main__":
    main()
