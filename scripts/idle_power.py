#!/usr/bin/env python3
"""Idle power against full load"""

import argparse
import json
import sys

LIMIT_PCT = 15.0


def cell_power(path):
    """Standard-cell power of one sign-off power run, in mW"""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"idle_power: FAIL, {path} unreadable: {error}")
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw") if not isinstance(figures.get(name), (int, float))]
    if missing:
        sys.exit(f"idle_power: FAIL, {path} has no {', '.join(missing)}")
    return figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("full", help="report.json of the power run over the workload window")
    parser.add_argument("idle", help="report.json of the power run over the idle window")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit in percent of full load")
    args = parser.parse_args()

    full = cell_power(args.full)
    idle = cell_power(args.idle)
    if full <= 0.0:
        sys.exit(f"idle_power: FAIL, full-load cell power {full:.3f} mW is not positive")
    ratio = 100.0 * idle / full
    print(f"idle_power: standard cells {idle:.3f} mW idle, {full:.3f} mW at full load, {ratio:.1f}%")
    if ratio > args.limit:
        sys.exit(f"idle_power: FAIL, idle power {ratio:.1f}% of full load, above {args.limit:.0f}%")
    print(f"idle_power: PASS, at most {args.limit:.0f}%")


if __name__ == "__main__":
    main()
