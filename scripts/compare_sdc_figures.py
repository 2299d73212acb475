#!/usr/bin/env python3
"""Compares the slack lines of the project's constraints and of the hand-off SDC, within a tolerance."""

import argparse
import collections
import re
import sys


def read(path):
    figures = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        found = (re.fullmatch(r"((?:setup|hold) (?:worst|endpoint) \S+) (-?\d+\.\d+)\s*", line)
                 or re.fullmatch(r"((?:setup|hold) endpoints \d+ negative_sum) (-?\d+\.\d+)\s*", line))
        if not found:
            sys.exit(f"fail: {path} line {number} unparsed: {line.strip()}")
        figures[found.group(1)].append(float(found.group(2)))
    if not figures:
        sys.exit(f"fail: {path} holds no slack")
    return {key: sorted(values) for key, values in figures.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("project")
    parser.add_argument("handoff")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--tolerance-ns", type=float, default=0.0005)
    args = parser.parse_args()

    project = read(args.project)
    handoff = read(args.handoff)
    differences = []
    for key in sorted(set(project) | set(handoff)):
        ours, theirs = project.get(key, []), handoff.get(key, [])
        if len(ours) != len(theirs):
            differences.append(f"{key}: {len(ours)} slacks against {len(theirs)}")
            continue
        for mine, other in zip(ours, theirs):
            if abs(mine - other) > args.tolerance_ns:
                differences.append(f"{key}: {mine:.4f} against {other:.4f} ns")
    largest = max((abs(a - b) for key in project if key in handoff and len(project[key]) == len(handoff[key])
                   for a, b in zip(project[key], handoff[key])), default=0.0)
    lines = sum(len(values) for values in project.values())
    if differences:
        print(f"fail {args.mode}: the hand-off SDC times the part differently, {len(differences)} lines beyond "
              f"{args.tolerance_ns * 1000:.1f} ps")
        print("\n".join(differences[:10]))
        sys.exit(1)
    print(f"pass {args.mode}: {lines} lines equal within {args.tolerance_ns * 1000:.1f} ps, "
          f"largest difference {largest * 1000:.2f} ps")


if __name__ == "__main__":
    main()
