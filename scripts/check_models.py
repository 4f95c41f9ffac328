#!/usr/bin/env python3
"""Timing models against the routed levels"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

LEVELS = ("mbin_slice", "mbin_top")
CORNERS = ("SS", "TT", "FF")
FIGURES = ("setup", "hold", "clock to output max", "clock to output min", "insertion max", "insertion min")

# Port groups of each level, first match wins
GROUPS = {
    "mbin_slice": [
        ("bin_*", "input", r"bin_"),
        ("len_ready, flush_ready", "input", r"(len|flush)_ready$"),
        ("cfg_slice", "input", r"cfg_slice\["),
        ("core_rst_n", "input", r"core_rst_n$"),
        ("scan_in", "input", r"scan_in\["),
        ("scan_en", "input", r"scan_en$"),
        ("bin_ready", "output", r"bin_ready$"),
        ("len_*", "output", r"len_"),
        ("flush_*", "output", r"flush_"),
        ("stat_idle", "output", r"stat_idle$"),
        ("scan_out", "output", r"scan_out\["),
    ],
    "mbin_top": [
        ("prim_*", "input", r"prim_"),
        ("axi_*", "input", r"axi_"),
        ("csr_*", "input", r"csr_"),
        ("core_rst_n", "input", r"core_rst_n$"),
        ("reg_rst_n", "input", r"reg_rst_n$"),
        ("scan_in", "input", r"scan_in\["),
        ("scan_en", "input", r"scan_en$"),
        ("prim_ready", "output", r"prim_ready$"),
        ("axi_*", "output", r"axi_"),
        ("csr_*", "output", r"csr_"),
        ("scan_out", "output", r"scan_out\["),
    ],
}


class CheckError(Exception):
    pass


def read_tolerances(path):
    """Read the tolerance table of the Timing models section: {figure: (optimistic, pessimistic)} in ps"""
    if not os.path.exists(path):
        raise CheckError(f"{path} not found")
    with open(path) as handle:
        text = handle.read()
    # The section ends at the next heading of its own level or above; its subsections (~) belong to it
    match = re.search(r"^Timing models\n-+\n(.*?)(?=^\S[^\n]*\n[-=]+\n|\Z)", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no Timing models section")
    tolerances = {}
    for line in match.group(1).splitlines():
        found = re.match(r"^(\S.*?)\s{2,}(\d+(?:\.\d+)?) ps\s+(\d+(?:\.\d+)?) ps\s", line + " ")
        if found and found.group(1) in FIGURES:
            tolerances[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    missing = [figure for figure in FIGURES if figure not in tolerances]
    if missing:
        raise CheckError(f"no tolerance for {', '.join(missing)} in the Timing models section of {path}")
    return tolerances


def optimism(kind, model, routed):
    """How far the model errs on the optimistic side of the routed figure (negative: the pessimistic side)

    A model is optimistic where a parent's check reads more margin than the routed level has: a lower setup or hold
    value, an earlier latest change, a later earliest change. Insertion has no safe side."""
    if kind == "clock to output min":
        return model - routed
    if kind.startswith("insertion"):
        return abs(model - routed)
    return routed - model


def run_session(level, corner, side, slew, load, args):
    """Time one side of one level and corner at one slew and load in its own sta session"""
    stem = os.path.join(args.out, f"{level}_{corner}_{side}_{slew}ps_{load}fF")
    env = dict(os.environ, LEVEL=level, MODEL_SOURCE=args.source, MODEL_CORNER=corner, MODEL_SIDE=side,
               MODEL_OUT=stem + ".txt", MODEL_SLEW=slew, MODEL_LOAD=load, MODEL_DERATE="0" if args.underated else "1")
    override = dict(item.split("=", 1) for item in args.model_lib)
    if side == "model" and f"{level}:{corner}" in override:
        env["MODEL_LIB"] = os.path.abspath(override[f"{level}:{corner}"])
    if side == "model" and f"{level}:{corner}:early" in override:
        env["MODEL_EARLY_LIB"] = os.path.abspath(override[f"{level}:{corner}:early"])
    if os.path.exists(stem + ".txt"):
        os.remove(stem + ".txt")
    start = time.time()
    with open(stem + ".log", "w") as log:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/check_models.tcl"],
                                stdout=log, stderr=subprocess.STDOUT, env=env, timeout=args.timeout).returncode
    print(f"models: {level} {corner} {side} side at {slew} ps and {load} fF done in {time.time() - start:.0f} s, "
          f"exit {status}", flush=True)
    if status != 0 or not os.path.exists(stem + ".txt"):
        with open(stem + ".log") as log:
            errors = [line.strip() for line in log if line.startswith(("FLOW-ERROR", "Error"))]
        cause = errors[0] if errors else f"exit {status}"
        raise CheckError(f"{level} {corner} {side} session at {slew} ps and {load} fF failed ({cause}), see {stem}.log")
    return stem + ".txt"


def read_side(paths):
    """Read one side's figures: ports, {(kind, port, clock, point, edge): ps} and insertions"""
    ports = {}
    values = {}
    insertion = {}
    for path in paths:
        read_session(path, ports, values, insertion)
    return ports, values, insertion


def read_session(path, ports, values, insertion):
    """Add one session's figures"""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] == "port" and len(fields) == 4 and fields[3] in ("connected", "open"):
                    ports[fields[1]] = fields[2]
                elif fields[0] == "input" and len(fields) == 8:
                    port, clock, point = fields[1:4]
                    for kind, edge, value in zip(("setup", "setup", "hold", "hold"), ("rise", "fall") * 2, fields[4:]):
                        if value != "-":
                            values[(kind, port, clock, point, edge)] = float(value)
                elif fields[0] == "output" and len(fields) == 8:
                    port, clock, point = fields[1:4]
                    kinds = ("clock to output max",) * 2 + ("clock to output min",) * 2
                    for kind, edge, value in zip(kinds, ("rise", "fall") * 2, fields[4:]):
                        if value != "-":
                            values[(kind, port, clock, point, edge)] = float(value)
                elif fields[0] == "insertion" and len(fields) == 9:
                    clock = fields[1]
                    keys = ("insertion max", "insertion max", "insertion min", "insertion min")
                    for kind, edge, value in zip(keys, ("rise", "fall") * 2, fields[2:6]):
                        insertion[(kind, clock, edge)] = float(value)
                    insertion[("sinks", clock)] = fields[6:9]
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
    if not ports:
        raise CheckError(f"{path} lists no ports")


def compare(level, corner, model_paths, routed_paths, args, tolerances):
    """Compare both sides of one level and corner, group by group"""
    model_ports, model, model_insertion = read_side(model_paths)
    routed_ports, routed, routed_insertion = read_side(routed_paths)
    rows = []
    misses = []
    if model_ports != routed_ports:
        misses.append(f"{level} {corner}: the model's ports differ from the netlist's")

    # Assign every port to a group
    groups = {}
    for port, direction in sorted(routed_ports.items()):
        for label, group_direction, pattern in GROUPS[level]:
            if direction == group_direction and re.match(pattern, port):
                groups.setdefault((label, direction), []).append(port)
                break
        else:
            misses.append(f"{level} {corner}: port {port} ({direction}) is in no group")

    # Every arc on one side must exist on the other
    for key in sorted(set(model) ^ set(routed)):
        where = "model" if key in model else "routed level"
        misses.append(f"{level} {corner}: {key[0]} {key[4]} of {key[1]} against {key[2]} only in the {where}")

    worst = {"setup": max, "hold": max, "clock to output max": max, "clock to output min": min}
    for label, direction, _ in GROUPS[level]:
        ports = set(groups.get((label, direction), []))
        kinds = ("setup", "hold") if direction == "input" else ("clock to output max", "clock to output min")
        points = args.slews if direction == "input" else args.loads
        unit = "ps" if direction == "input" else "fF"
        for kind in kinds:
            keys = [key for key in routed if key[0] == kind and key[1] in ports and key in model]
            model_keys = [key for key in model if key[0] == kind and key[1] in ports]
            if not keys:
                misses.append(f"{level} {corner}: {label} {direction}s have no {kind} figure")
                rows.append([level, corner, f"{label} {direction}s", kind, "-", "-", "-", "-", "-", "empty", "FAIL"])
                continue
            model_worst = []
            routed_worst = []
            for point in points:
                chosen = [key for key in keys if key[3] == point]
                if not chosen:
                    raise CheckError(f"{level} {corner}: {label} {direction}s have no {kind} figure at {point} {unit}")
                model_worst.append(worst[kind](model[key] for key in chosen))
                routed_worst.append(worst[kind](routed[key] for key in chosen))
            optimistic, port_key = max((optimism(kind, model[key], routed[key]), key) for key in keys)
            pessimistic, pessimistic_key = max((-optimism(kind, model[key], routed[key]), key) for key in keys)
            allowed, allowed_pessimism = tolerances[kind]
            result = "pass" if optimistic <= allowed and pessimistic <= allowed_pessimism else "FAIL"
            if optimistic <= allowed and pessimistic > allowed_pessimism:
                port_key = pessimistic_key
            elif optimistic <= 0 < pessimistic:
                port_key = pessimistic_key
            clocks = ",".join(sorted({key[2] for key in keys}))
            rows.append([level, corner, f"{label} {direction}s", kind,
                         " / ".join(f"{value:.1f}" for value in model_worst),
                         " / ".join(f"{value:.1f}" for value in routed_worst),
                         f"{max(optimistic, 0.0):.1f}", f"{max(pessimistic, 0.0):.1f}",
                         f"{allowed:g} / {allowed_pessimism:g}",
                         f"{port_key[1]} {port_key[4]} at {port_key[3]} {unit}", result])
            if optimistic > allowed:
                misses.append(f"{level} {corner}: {kind} of {label} {direction}s ({clocks}) is optimistic by "
                              f"{optimistic:.1f} ps at {port_key[1]} {port_key[4]} ({port_key[3]} {unit}), over {allowed:g} ps")
            if pessimistic > allowed_pessimism:
                misses.append(f"{level} {corner}: {kind} of {label} {direction}s ({clocks}) is pessimistic by "
                              f"{pessimistic:.1f} ps at {pessimistic_key[1]} {pessimistic_key[4]} "
                              f"({pessimistic_key[3]} {unit}), over {allowed_pessimism:g} ps")

    # Clock insertion
    clocks = sorted({key[1] for key in routed_insertion if key[0] != "sinks"})
    if not clocks:
        misses.append(f"{level} {corner}: no clock insertion measured")
    for clock in clocks:
        for kind in ("insertion max", "insertion min"):
            pairs = []
            for edge in ("rise", "fall"):
                if (kind, clock, edge) not in model_insertion:
                    raise CheckError(f"{level} {corner}: the model gives no {kind} {edge} for {clock}")
                pairs.append((model_insertion[(kind, clock, edge)], routed_insertion[(kind, clock, edge)], edge))
            difference, edge = max((abs(a - b), edge) for a, b, edge in pairs)
            tolerance = min(tolerances[kind])
            result = "pass" if difference <= tolerance else "FAIL"
            count, latest, earliest = routed_insertion[("sinks", clock)]
            sink = latest if kind.endswith("max") else earliest
            rows.append([level, corner, clock, kind, " / ".join(f"{a:.1f}" for a, _, _ in pairs),
                         " / ".join(f"{b:.1f}" for _, b, _ in pairs), f"{difference:.1f}", f"{difference:.1f}",
                         f"{tolerances[kind][0]:g} / {tolerances[kind][1]:g}", f"{sink} ({count} sinks)", result])
            if result == "FAIL":
                misses.append(f"{level} {corner}: {kind} of {clock} differs by {difference:.1f} ps ({edge}), "
                              f"over {tolerance:g} ps")
    return rows, misses


def write_table(path, rows, args):
    """Write the comparison as a reStructuredText table"""
    header = ["Level", "Corner", "Ports or clock", "Figure", "Model (ps)", "Routed (ps)", "Optimistic (ps)",
              "Pessimistic (ps)", "Tol (ps)", "Largest difference at", "Result"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    derates = "without derates" if args.underated else "with the level's derates on both sides"
    lines = [f".. Generated by scripts/check_models.py from {args.source}, {derates}; do not edit.",
             f".. Model and routed columns give the worst value at input slews {' and '.join(args.slews)} ps",
             f".. for setup and hold, and at output loads {' and '.join(args.loads)} fF for clock to output,",
             ".. and rise / fall for insertion. Optimistic and pessimistic give the model's largest error on each side,",
             ".. and the tolerance is optimistic / pessimistic; insertion has no safe side.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build", help="build folder holding both routed levels")
    parser.add_argument("--out", default="build/models", help="folder for logs, data and the table")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--slews", nargs=2, default=["10", "60"], help="input slews in ps")
    parser.add_argument("--loads", nargs=2, default=["2", "20"], help="output loads in fF")
    parser.add_argument("--tolerances", default="doc/integration.rst")
    parser.add_argument("--model-lib", action="append", default=[], metavar="LEVEL:CORNER[:early]=LIB",
                        help="time this late (or early) view instead of the build's")
    parser.add_argument("--underated", action="store_true", help="time both sides without the level's derates")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    args = parser.parse_args()
    args.source = os.path.abspath(args.source)
    os.makedirs(args.out, exist_ok=True)

    try:
        tolerances = read_tolerances(args.tolerances)
        print("models: tolerances " + ", ".join(f"{key} {value[0]:g} / {value[1]:g} ps" for key, value in tolerances.items()),
              flush=True)

        # Time both sides of every level and corner
        cases = [(level, corner) for level in args.levels for corner in args.corners]
        sessions = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            # Start the top's routed sessions first, since they take longest
            order = sorted(((level, corner, side, slew, load) for level, corner in cases for side in ("routed", "model")
                            for slew, load in zip(args.slews, args.loads)),
                           key=lambda key: (key[2] != "routed", key[0] != "mbin_top"))
            jobs = {key: pool.submit(run_session, *key, args) for key in order}
            failed = []
            for key, job in jobs.items():
                try:
                    sessions[key] = job.result()
                except (CheckError, subprocess.TimeoutExpired) as error:
                    failed.append(str(error))
        if failed:
            raise CheckError("; ".join(failed))

        rows = []
        misses = []
        for level, corner in cases:
            paths = {side: [path for key, path in sessions.items() if key[:3] == (level, corner, side)]
                     for side in ("model", "routed")}
            level_rows, level_misses = compare(level, corner, paths["model"], paths["routed"], args, tolerances)
            rows += level_rows
            misses += level_misses
            print(f"models: {level} {corner} compared, {len(level_misses)} misses", flush=True)
    except CheckError as error:
        print(f"models: FAIL, {error}")
        return 1

    table = os.path.join(args.out, "models_table.rst")
    write_table(table, rows, args)
    print(f"models: table written to {table}")
    for miss in misses:
        print(f"models: miss: {miss}")
    if misses:
        print(f"models: FAIL, {len(misses)} misses")
        return 1
    print(f"models: PASS, {len(rows)} figures within tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
