#!/usr/bin/env python3
"""Abstract pin test: every signal pin on its layer's track in each placement orientation."""

import argparse
import re
import sys

# Routing tracks of the ASAP7 platform (make_tracks.tcl): offset and pitch in um
TRACKS = {
    "M4": ("y", 0.012, 0.048),
    "M5": ("x", 0.012, 0.048),
    "M6": ("y", 0.016, 0.064),
    "M7": ("x", 0.016, 0.064),
}
GRID_NM = 1
ORIGIN_STEP = (0.432, 2.16)


def to_nm(value):
    return int(round(value * 1000))


def parse_lef(path, macro_name):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    while macro and macro_name and macro.group(1) != macro_name:
        macro = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S).search(text, macro.end())
    if not macro:
        raise SystemExit(f"FAIL: no MACRO {macro_name or ''} in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise SystemExit(f"FAIL: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"USE\s+(\w+)", pin_body)
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            continue
        layer = None
        rects = []
        for line in pin_body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rects.append((layer, [float(v) for v in words[1:5]]))
        if not rects:
            raise SystemExit(f"FAIL: pin {name} has no shape")
        pins.append((name, rects))
    return width, height, pins


def place(rect, orient, width, height, origin):
    x1, y1, x2, y2 = rect
    ox, oy = origin
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    return (x1 + ox, y1 + oy, x2 + ox, y2 + oy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default=None)
    parser.add_argument("--orient", default="R0,MX", help="comma-separated orientations")
    args = parser.parse_args()

    width, height, pins = parse_lef(args.lef, args.macro)
    orients = args.orient.split(",")
    print(f"abstract {args.lef}: {width} x {height} um, {len(pins)} signal pins, orientations {orients}")

    # Check the outline against the placement steps
    misses = []
    if any(abs(value * 1000 / GRID_NM - round(value * 1000 / GRID_NM)) > 1e-6 for value in (width, height)):
        misses.append("outline off the manufacturing grid")

    origins = [(0.0, 0.0), ORIGIN_STEP, (7 * ORIGIN_STEP[0], 3 * ORIGIN_STEP[1])]
    checked = 0
    for name, rects in pins:
        for layer, rect in rects:
            if layer not in TRACKS:
                misses.append(f"{name}: layer {layer} has no track rule")
                continue
            axis, offset, pitch = TRACKS[layer]
            for orient in orients:
                for origin in origins:
                    x1, y1, x2, y2 = place(rect, orient, width, height, origin)
                    centre = (x1 + x2) / 2 if axis == "x" else (y1 + y2) / 2
                    if (to_nm(centre) - to_nm(offset)) % to_nm(pitch):
                        misses.append(f"{name} {layer} {orient} at {origin}: centre {centre:.4f} off track")
                    for value in (x1, y1, x2, y2):
                        if abs(value * 1000 - round(value * 1000)) > 1e-6:
                            misses.append(f"{name} {orient}: edge {value} off the manufacturing grid")
                    checked += 1

    if not pins:
        misses.append("no signal pin found")
    for miss in misses[:40]:
        print("  miss:", miss)
    if misses:
        print(f"PIN TEST FAIL: {len(misses)} misses in {checked} placements")
        return 1
    print(f"PIN TEST PASS: {checked} pin placements on track")
    return 0


if __name__ == "__main__":
    sys.exit(main())
