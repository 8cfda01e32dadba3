#!/usr/bin/env python3
# ===========================================================================
# corrupt_liberty.py : Liberty view with one port's arcs changed
# ===========================================================================

import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("corrupt_liberty: unbalanced braces")


def raise_values(pin, delay):
    """The pin's cell_rise and cell_fall tables with delay added to every entry."""
    count = 0

    def shift(row):
        values = [float(value) + delay for value in row.group(1).split(",")]
        return '"' + ",".join(f"{value:.5f}" for value in values) + '"'

    def table(match):
        nonlocal count
        count += 1
        head, values = match.group(0).split("values", 1)
        return head + "values" + re.sub(r'"([-0-9.eE+,\s]+)"', shift, values)

    pin = re.sub(r"cell_(rise|fall)\s*\([^)]*\)\s*\{[^}]*\}", table, pin)
    return pin, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--raise-delay", type=float, metavar="NS")
    parser.add_argument("--drop-arcs", action="store_true")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{', text)
    if not match:
        sys.exit(f"corrupt_liberty: no pin {args.pin} in {args.source}")
    start = match.start()
    end = group_end(text, start)
    pin = text[start:end]

    if args.drop_arcs:
        pieces = []
        position = 0
        arcs = 0
        for timing in re.finditer(r"\n\s*timing\s*\(\s*\)\s*\{", pin):
            if timing.start() < position:
                continue
            pieces.append(pin[position:timing.start()])
            position = group_end(pin, timing.start())
            arcs += 1
        pieces.append(pin[position:])
        pin = "".join(pieces)
        change = f"{arcs} timing groups of pin {args.pin} removed"
    elif args.raise_delay is not None:
        pin, arcs = raise_values(pin, args.raise_delay)
        change = f"{arcs} delay tables of pin {args.pin} raised by {args.raise_delay} ns"
    else:
        sys.exit("corrupt_liberty: give --raise-delay or --drop-arcs")
    if arcs == 0:
        sys.exit(f"corrupt_liberty: pin {args.pin} has no arcs to change")

    with open(args.target, "w") as out:
        out.write(text[:start] + pin + text[end:])
    print(f"corrupt_liberty: {change}")


if __name__ == "__main__":
    main()
