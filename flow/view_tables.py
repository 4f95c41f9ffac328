#!/usr/bin/env python3
"""Clock-to-output tables of a level's timing models, measured on the routed level

write_timing_model gives each output one table, built from the latest path and the driver's own table over load,
and a parent reads it for the earliest change as well. This step times the routed level at each load of the
tables (flow/view_tables.tcl, one sta session a load) and writes two views of each corner:

  LEVEL_CORNER.lib        the latest change and its transition at each load (read with -max, or alone)
  LEVEL_CORNER_early.lib  the earliest change and its transition at each load (read with -min)

The tables count the wire behind each output's driver, so the output pins carry no capacitance of their own: a
parent's load is then the table's index. Setup, hold and clock tree paths are the same in both views.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

TABLES = {"cell_rise": (0, 4), "cell_fall": (1, 5), "rise_transition": (0, 4), "fall_transition": (1, 5)}


class ViewError(Exception):
    pass


def output_arcs(text, path):
    """Find each output's rising_edge arcs: {(port, clock): {table: (start, end) of its values string}}"""
    arcs = {}
    pin = None
    direction = None
    related = None
    kind = None
    table = None
    offset = 0
    for line in text.splitlines(keepends=True):
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin, direction, related, kind, table = found.group(1), None, None, None, None
        elif re.match(r"\s*timing\(\)\s*\{", line):
            related, kind, table = None, None, None
        elif (found := re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)) and pin:
            direction = found.group(1)
        elif found := re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line):
            related = found.group(1)
        elif found := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
            kind = found.group(1)
        elif found := re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{", line):
            table = found.group(1)
        elif (found := re.match(r'(\s*values\(")([^"]*)("\);)', line)) and table:
            if pin and direction == "output" and kind == "rising_edge":
                if related is None:
                    raise ViewError(f"{path}: rising_edge arc of {pin} without a related pin")
                start = offset + len(found.group(1))
                arcs.setdefault((pin, related), {})[table] = (start, start + len(found.group(2)))
            table = None
        elif (found := re.match(r'\s*index_1\("([^"]*)"\)', line)) and table:
            if pin and direction == "output" and kind == "rising_edge":
                loads = [float(value) for value in found.group(1).split(",")]
                arcs.setdefault((pin, related), {})[table + ":index"] = loads
        offset += len(line)
    for key, tables in arcs.items():
        for name in TABLES:
            if name not in tables or name + ":index" not in tables:
                raise ViewError(f"{path}: {key[0]} against {key[1]} has no {name} table over load")
    if not arcs:
        raise ViewError(f"{path}: no output arc over load")
    return arcs


def run_session(level, corner, load, args):
    """Time the routed level at one corner and load"""
    stem = os.path.join(args.work, f"{corner}_{load:g}fF")
    env = dict(os.environ, LEVEL=level, VIEW_BUILD=args.build, VIEW_CORNER=corner, VIEW_LOAD=f"{load:g}",
               VIEW_TABLE_OUT=stem + ".txt")
    if args.slice_views:
        env["VIEW_SLICE_VIEWS"] = args.slice_views
    if os.path.exists(stem + ".txt"):
        os.remove(stem + ".txt")
    start = time.time()
    with open(stem + ".log", "w") as log:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/view_tables.tcl"],
                                stdout=log, stderr=subprocess.STDOUT, env=env, timeout=args.timeout).returncode
    if status != 0 or not os.path.exists(stem + ".txt"):
        with open(stem + ".log") as log:
            errors = [line.strip() for line in log if line.startswith(("FLOW-ERROR", "Error"))]
        raise ViewError(f"{corner} at {load:g} fF failed ({errors[0] if errors else f'exit {status}'}), see {stem}.log")
    print(f"view_tables: {level} {corner} at {load:g} fF timed in {time.time() - start:.0f} s", flush=True)
    figures = {}
    with open(stem + ".txt") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 12 or fields[0] != "output" or "-" in fields[4:]:
                raise ViewError(f"{stem}.txt line {number} unparsed: {line.strip()}")
            figures[(fields[1], fields[2])] = [float(value) for value in fields[4:]]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder, with final.v and final.spef")
    parser.add_argument("--views", required=True, help="folder of the level's views, rewritten in place")
    parser.add_argument("--slice-views", help="the slice's views, for the top")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    args.work = os.path.join(args.views, "tables")
    os.makedirs(args.work, exist_ok=True)

    try:
        for corner in args.corners:
            path = os.path.join(args.views, f"{args.level}_{corner}.lib")
            if not os.path.exists(path):
                raise ViewError(f"{path} not found")
            with open(path) as handle:
                text = handle.read()
            if re.search(r"_early\b", text.split("\n", 1)[0]):
                raise ViewError(f"{path} is an early view")
            arcs = output_arcs(text, path)
            loads = sorted({load for tables in arcs.values() for name in TABLES for load in tables[name + ":index"]})

            # Time every load in a session of its own
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                jobs = {load: pool.submit(run_session, args.level, corner, load, args) for load in loads}
                measured = {load: job.result() for load, job in jobs.items()}
            for load, figures in measured.items():
                extra = sorted(set(figures) - set(arcs))
                if extra:
                    raise ViewError(f"{corner} at {load:g} fF: {len(extra)} timed outputs have no arc in {path}, "
                                    f"first {extra[0][0]} against {extra[0][1]}")

            # Write both views from the written model, each value from its own load
            views = {}
            for view, shift in (("late", 0), ("early", 2)):
                edits = []
                for key, tables in arcs.items():
                    for name, (max_index, slew_index) in TABLES.items():
                        column = slew_index + shift if name.endswith("transition") else max_index + shift
                        values = []
                        for load in tables[name + ":index"]:
                            if key not in measured[load]:
                                raise ViewError(f"{corner} at {load:g} fF: {key[0]} against {key[1]} not timed")
                            values.append(f"{measured[load][key][column]:.5f}")
                        edits.append((tables[name], ",".join(values)))
                result = text
                for (start, end), values in sorted(edits, reverse=True):
                    result = result[:start] + values + result[end:]
                views[view] = result
            for view, result in views.items():
                # Output pins carry no capacitance of their own, since the tables count the wire behind the driver
                result, count = re.subn(r'(pin\("[^"]+"\)\s*\{\s*direction\s*:\s*output;\s*capacitance\s*:\s*)[-\d.]+',
                                        r"\g<1>0.0000", result)
                if count == 0:
                    raise ViewError(f"{path}: no output pin capacitance found")
                if view == "early":
                    result, renamed = re.subn(r"^library\s*\(\s*\"?([\w]+)\"?\s*\)",
                                              lambda found: f"library ({found.group(1)}_early)", result, count=1)
                    if renamed != 1:
                        raise ViewError(f"{path}: no library name")
                    target = os.path.join(args.views, f"{args.level}_{corner}_early.lib")
                else:
                    target = path
                with open(target + ".tmp", "w") as handle:
                    handle.write(result)
                os.replace(target + ".tmp", target)
            spread = max(measured[load][key][column] - measured[load][key][column + 2]
                         for load in loads for key in measured[load] for column in (0, 1))
            print(f"view_tables: {args.level} {corner}: {len(arcs)} output arcs at {len(loads)} loads written to both "
                  f"views; the earliest change lies up to {spread:.1f} ps before the latest", flush=True)
    except (ViewError, subprocess.TimeoutExpired) as error:
        print(f"FLOW-ERROR: view_tables: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
