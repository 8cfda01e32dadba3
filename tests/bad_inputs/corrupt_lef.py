#!/usr/bin/env python3
# ===========================================================================
# corrupt_lef.py : LEF abstract with one pin moved
# ===========================================================================

import argparse
import sys


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, default=0.0)
    parser.add_argument("--dy", type=float, default=0.0)
    args = parser.parse_args()

    with open(args.source) as text:
        lines = text.readlines()

    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif words[:2] == ["END", args.pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = map(float, words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = (f"{indent}RECT  {number(x0 + args.dx)} {number(y0 + args.dy)} "
                            f"{number(x1 + args.dx)} {number(y1 + args.dy)} ;\n")
            moved += 1
    if moved == 0:
        sys.exit(f"corrupt_lef: no shape of pin {args.pin} in {args.source}")

    with open(args.target, "w") as out:
        out.writelines(lines)
    print(f"corrupt_lef: pin {args.pin} moved by ({args.dx:g} {args.dy:g}) um, "
          f"RECT lines changed: {moved}")


if __name__ == "__main__":
    main()
