#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# TARGETS
TARGETS = {
    "port_mbps_min": ("at least", 270.0),
    "round_cycles_max": ("at most", 56.0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    figures = {}
    for name in args.logs:
        path = Path(name)
        if not path.is_file():
            print(f"FAIL bench log {path} is missing")
            return 1
        for line in path.read_text(errors="replace").splitlines():
            match = re.match(r"^FIGURE (\S+) (\S+)\s*$", line.strip())
            if not match:
                continue
            try:
                value = float(match.group(2))
            except ValueError:
                print(f"FAIL {path}: figure line not understood: {line.strip()}")
                return 1
            figures.setdefault(match.group(1), []).append((value, path.name))

    faults = []
    for figure, (sense, bound) in TARGETS.items():
        found = figures.get(figure)
        if not found:
            faults.append(f"figure {figure} is in no bench log")
            continue
        worst = min(found) if sense == "at least" else max(found)
        met = worst[0] >= bound if sense == "at least" else worst[0] <= bound
        print(f"{figure:18} {worst[0]:10.3f}  target {sense} {bound:g}  ({worst[1]}, {len(found)} logs)"
              f"  {'met' if met else 'MISSED'}")
        if not met:
            faults.append(f"{figure} is {worst[0]:g}, the target is {sense} {bound:g}")

    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1
    print("throughput targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
