#!/usr/bin/env python3
"""Timing model with one arc moved"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model to copy")
    parser.add_argument("output", help="Liberty file to write")
    parser.add_argument("--pin", required=True, help="pin whose arc moves")
    parser.add_argument("--arc", required=True, help="timing_type of the arc, for example setup_rising")
    parser.add_argument("--shift", type=float, default=50.0, help="ps added to every value of the arc")
    args = parser.parse_args()

    with open(args.model) as handle:
        lines = handle.read().split("\n")

    # Find the pin group, then the arc's timing group inside it
    start = next((i for i, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(args.pin)}"\)', line)), None)
    if start is None:
        sys.exit(f"model_arc_moved: no pin {args.pin} in {args.model}")
    depth = 0
    arc = None
    moved = 0
    for i in range(start, len(lines)):
        line = lines[i]
        if re.match(r"\s*timing\(\)", line):
            arc = None
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            arc = found.group(1)

        # Shift every value of the chosen arc's delay or constraint tables, leaving the slews
        values = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
        if values and arc == args.arc and not re.search(r"transition", lines[i - 1] + lines[i - 2]):
            numbers = [float(value) + args.shift for value in values.group(2).split(",")]
            lines[i] = values.group(1) + ",".join(f"{value:.5f}" for value in numbers) + values.group(3)
            moved += 1
        depth += line.count("{") - line.count("}")
        if depth == 0 and i > start:
            break
    if moved == 0:
        sys.exit(f"model_arc_moved: pin {args.pin} has no {args.arc} arc in {args.model}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"model_arc_moved: {moved} tables of the {args.arc} arc of {args.pin} moved by {args.shift:g} ps in {args.output}")


if __name__ == "__main__":
    main()
