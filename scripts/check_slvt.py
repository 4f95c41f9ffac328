#!/usr/bin/env python3
"""SLVT share of a netlist"""

import argparse
import collections
import re
import sys

LIMIT_PCT = 32.0
VT_SUFFIXES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "specify", "timescale",
}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s*(?:#\s*\(.*\)\s*)?(@\d+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\((.*)\)$", re.S)


class NetlistError(Exception):
    pass


def read_modules(path):
    """Return {module: Counter of instantiated cell or module names} and the unparsed statements."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path} unreadable: {error.strerror}")

    # Drop comments and attributes, and stand in for escaped names
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    escaped = []

    def hide(match):
        escaped.append(match.group(0))
        return f"@{len(escaped) - 1}"

    text = re.sub(r"\\\S+", hide, text)
    text = re.sub(r"`\w+[^\n]*", " ", text)

    modules = {}
    unparsed = []
    for match in re.finditer(r"\bmodule\s+([\w$@]+)[^;]*;(.*?)\bendmodule\b", text, re.S):
        name = match.group(1)
        cells = collections.Counter()
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = re.match(r"[\w$]+", statement)
            if keyword and keyword.group(0) in DECLARATIONS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                unparsed.append(statement[:80])
                continue
            cells[instance.group(1)] += 1
        modules[name] = cells
    return modules, unparsed


def flatten(modules, top=None):
    """Count leaf cells under the top module, each submodule as often as it is placed."""
    used = set()
    for cells in modules.values():
        used.update(name for name in cells if name in modules)
    roots = [name for name in modules if name not in used]
    if top is None:
        if len(roots) != 1:
            raise NetlistError(f"{len(roots)} top modules ({' '.join(sorted(roots)) or 'none'}); name one with --top")
        top = roots[0]
    if top not in modules:
        raise NetlistError(f"no module {top}")

    leaves = collections.Counter()
    pending = [(top, 1, (top,))]
    while pending:
        name, copies, path = pending.pop()
        for cell, count in modules[name].items():
            if cell in modules:
                if cell in path:
                    raise NetlistError(f"module {cell} instantiates itself")
                pending.append((cell, copies * count, path + (cell,)))
            else:
                leaves[cell] += copies * count
    return top, leaves


def cell_counts(path, top=None):
    """Leaf cell counts of a netlist, for this check and the macro-set check."""
    modules, unparsed = read_modules(path)
    if not modules:
        raise NetlistError(f"{path} holds no module")
    if unparsed:
        raise NetlistError(f"{len(unparsed)} statements not understood, first: {unparsed[0]!r}")
    return flatten(modules, top)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, when the netlist holds several roots")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    print(f"check_slvt: reading {args.netlist}")
    try:
        top, leaves = cell_counts(args.netlist, args.top)
    except NetlistError as error:
        print(f"check_slvt: FAIL, {error}")
        return 1

    # Sort the leaf cells by threshold voltage
    by_vt = collections.Counter()
    physical = collections.Counter()
    others = collections.Counter()
    for cell, count in leaves.items():
        vt = CELL_NAME.match(cell)
        if not vt:
            others[cell] += count
        elif PHYSICAL_ONLY.match(cell):
            physical[VT_SUFFIXES[vt.group(2)]] += count
        else:
            by_vt[VT_SUFFIXES[vt.group(2)]] += count

    total = sum(by_vt.values())
    print(f"check_slvt: module {top}, {total} logic cells")
    print("check_slvt: counted are logic cells, which have a Vt choice; taps, fill and decap are left out, "
          "and so are macros and hardened blocks")
    if physical:
        print("check_slvt: left out as taps, fill and decap: "
              + ", ".join(f"{count} {vt}" for vt, count in sorted(physical.items())))
    if others:
        print("check_slvt: left out as macros or blocks: "
              + ", ".join(f"{count} {cell}" for cell, count in sorted(others.items())))
    if total == 0:
        print("check_slvt: FAIL, no standard cells to count")
        return 1

    for vt in ("LVT", "RVT", "SLVT"):
        print(f"  {vt:5} {by_vt[vt]:8d}  {100.0 * by_vt[vt] / total:5.1f}%")
    share = 100.0 * by_vt["SLVT"] / total
    with_taps = total + sum(physical.values())
    print(f"check_slvt: SLVT share {share:.1f}% of logic cells "
          f"({100.0 * (by_vt['SLVT'] + physical['SLVT']) / with_taps:.1f}% with physical cells counted)")

    if share > args.limit:
        print(f"check_slvt: FAIL, SLVT share {share:.1f}% above the limit of {args.limit:.0f}%")
        return 1
    print(f"check_slvt: PASS, SLVT share {share:.1f}% within {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
