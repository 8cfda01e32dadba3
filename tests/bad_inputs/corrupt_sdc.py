#!/usr/bin/env python3
# ===========================================================================
# corrupt_sdc.py : hand-off SDC with a wrong reference register
# ===========================================================================

import argparse
import re
import sys

REFERENCE = re.compile(r"(-clock (\w+) -reference_pin \[get_pins \{)([^}]+)(\}\])")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock", required=True, help="clock whose reference is replaced")
    parser.add_argument("--from-clock", required=True,
                        help="clock whose reference register is taken")
    args = parser.parse_args()

    with open(args.source) as text:
        body = text.read()
    pins = {match.group(2): match.group(3) for match in REFERENCE.finditer(body)}
    for clock in (args.clock, args.from_clock):
        if clock not in pins:
            sys.exit(f"corrupt_sdc: no reference register of {clock} in {args.source}")

    body = REFERENCE.sub(lambda match: match.group(1) + pins[args.from_clock] + match.group(4)
                         if match.group(2) == args.clock else match.group(0), body)
    with open(args.target, "w") as out:
        out.write(body)
    print(f"corrupt_sdc: reference of {args.clock} is now {pins[args.from_clock]}, "
          f"the register of {args.from_clock}")


if __name__ == "__main__":
    main()
