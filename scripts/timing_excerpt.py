#!/usr/bin/env python3
# ===========================================================================
# timing_excerpt.py : worst paths of a sign-off timing report
# ===========================================================================

import re
import sys


def paths(report):
    start = end = group = None
    for line in open(report):
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif line.startswith("Path Group:"):
            group = line.split()[2]
        else:
            match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    sys.exit(f"timing_excerpt: slack line without start or end in {report}")
                yield float(match.group(1)), start, end, group
                start = end = group = None


def main():
    count = int(sys.argv[1])
    for report in sys.argv[2:]:
        found = sorted(paths(report))
        if not found:
            sys.exit(f"timing_excerpt: no path in {report}")
        print(f"{report.split('/signoff/', 1)[-1]}: {count} worst of {len(found)} paths")
        print(f"  {'slack (ns)':>10}  {'group':<12}  start -> end")
        for slack, start, end, group in found[:count]:
            print(f"  {slack:>10.4f}  {group:<12}  {start} -> {end}")
        print()


if __name__ == "__main__":
    main()
