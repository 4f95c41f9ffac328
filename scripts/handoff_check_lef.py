#!/usr/bin/env python3
"""Hand-off LEF abstract: grid, outline, obstructions and supply pins"""

import argparse
import re
import sys


def grid_of(tech_lef):
    found = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", open(tech_lef).read(), re.M)
    if not found:
        raise SystemExit(f"lef check: FAIL, no MANUFACTURINGGRID in {tech_lef}")
    return float(found.group(1))


def shapes_of(body):
    """(layer, rect) pairs of a PIN or OBS body"""
    layer = None
    shapes = []
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--obs", required=True, help="routing layers that the OBS must cover, comma-separated")
    parser.add_argument("--supply", required=True, help="layers of the supply pins, comma-separated")
    args = parser.parse_args()
    obs_layers = args.obs.split(",")
    supply_layers = set(args.supply.split(","))

    grid = grid_of(args.tech_lef)
    print(f"lef check: {args.lef}, macro {args.macro}, manufacturing grid {grid} um")
    try:
        text = open(args.lef).read()
    except OSError as error:
        raise SystemExit(f"lef check: FAIL, {args.lef} unreadable ({error})")
    macro = re.search(rf"^MACRO\s+{re.escape(args.macro)}\s*$(.*?)^END\s+{re.escape(args.macro)}\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"lef check: FAIL, no MACRO {args.macro}")
    body = macro.group(1)
    misses = []

    def off_grid(value):
        return abs(value / grid - round(value / grid)) > 1e-6

    # Check the outline
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise SystemExit("lef check: FAIL, no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    if off_grid(width) or off_grid(height):
        misses.append(f"outline {width} x {height} off the grid")

    # Read the pins and the obstructions
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = (use.group(1).upper() if use else "SIGNAL", shapes_of(pin.group(2)))
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = shapes_of(obs.group(1)) if obs else []
    print(f"lef check: {width} x {height} um, {len(pins)} pins, {len(obstructions)} obstruction rectangles")

    # Keep every shape on the grid and inside the outline
    for name, (use, shapes) in list(pins.items()) + [("OBS", (None, obstructions))]:
        if not shapes:
            misses.append(f"{name} has no shape")
        for layer, (x1, y1, x2, y2) in shapes:
            if any(off_grid(value) for value in (x1, y1, x2, y2)):
                misses.append(f"{name} {layer} {x1} {y1} {x2} {y2} off the grid")
            if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
                misses.append(f"{name} {layer} {x1} {y1} {x2} {y2} outside the outline")

    # Cover exactly the routing layers with obstructions, clear of the signal pins
    covered = sorted({layer for layer, _ in obstructions})
    if covered != sorted(obs_layers):
        misses.append(f"obstructions on {', '.join(covered) or 'no layer'}, expected {', '.join(obs_layers)}")
    for name, (use, shapes) in pins.items():
        if use != "SIGNAL":
            continue
        for layer, (x1, y1, x2, y2) in shapes:
            for obs_layer, (a1, b1, a2, b2) in obstructions:
                if obs_layer == layer and a1 < x2 and x1 < a2 and b1 < y2 and y1 < b2:
                    misses.append(f"{name} on {layer} lies under an obstruction")
                    break

    # Put both supplies on exactly the supply layers
    for use in ("POWER", "GROUND"):
        supplies = [name for name, (pin_use, _) in pins.items() if pin_use == use]
        if len(supplies) != 1:
            misses.append(f"{len(supplies)} {use.lower()} pins, expected one")
            continue
        layers = {layer for layer, _ in pins[supplies[0]][1]}
        if layers != supply_layers:
            misses.append(f"{supplies[0]} on {', '.join(sorted(layers))}, expected {', '.join(sorted(supply_layers))}")
        else:
            print(f"lef check: {supplies[0]} has {len(pins[supplies[0]][1])} shapes on {', '.join(sorted(layers))}")

    for miss in misses[:20]:
        print(f"  miss: {miss}")
    if misses:
        print(f"lef check: FAIL, {len(misses)} misses")
        return 1
    print(f"lef check: PASS, {args.macro} on the grid, obstructions on {', '.join(obs_layers)}, supplies on {args.supply}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
