#!/usr/bin/env python3
"""Wire delay of each net in two SPEF files"""
import collections
import sys


def net_delays(path):
    """Return each net's wire capacitance in fF and its worst driver-to-load Elmore delay in ps"""
    print(f"reading {path}", flush=True)
    names = {}
    results = {}
    net = None
    mode = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("*NAME_MAP"):
                break
        for line in lines:
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]
        for line in lines_from(line, lines):
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1])
                capacitance = collections.Counter()
                edges = collections.defaultdict(list)
                driver = None
                loads = []
                mode = None
                continue
            if net is None:
                continue
            if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                mode = line.strip()
                continue
            if line.startswith("*END"):
                results[net] = summarize(capacitance, edges, driver, loads)
                net = None
                continue
            fields = line.split()
            if mode == "*CONN" and fields and fields[0] in ("*I", "*P"):
                if (fields[0] == "*I" and fields[2] == "O") or (fields[0] == "*P" and fields[2] == "I"):
                    driver = fields[1]
                else:
                    loads.append(fields[1])
            elif mode == "*CAP" and len(fields) == 3:
                capacitance[fields[1]] += float(fields[2])
            elif mode == "*CAP" and len(fields) == 4:
                # Count coupling capacitance as grounded
                capacitance[fields[1]] += float(fields[3])
            elif mode == "*RES" and len(fields) == 4:
                edges[fields[1]].append((fields[2], float(fields[3])))
                edges[fields[2]].append((fields[1], float(fields[3])))
    return results


def lines_from(first, handle):
    yield first
    yield from handle


def summarize(capacitance, edges, driver, loads):
    total = sum(capacitance.values()) * 1000.0
    if driver is None or driver not in edges:
        return total, 0.0, 0.0
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, r in edges[node]:
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
    downstream = collections.Counter()
    for node in reversed(order):
        downstream[node] += capacitance[node]
        up = parent[node][0]
        if up is not None:
            downstream[up] += downstream[node]
    elmore = {driver: 0.0}
    resistance = {driver: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        elmore[node] = elmore[up] + r * downstream[node]
        resistance[node] = resistance[up] + r
    worst = max((elmore.get(load, 0.0) for load in loads), default=0.0)
    worst_r = max((resistance.get(load, 0.0) for load in loads), default=0.0)
    return total, worst, worst_r


def main():
    first, second = net_delays(sys.argv[1]), net_delays(sys.argv[2])
    touched = set()
    if len(sys.argv) > 3:
        with open(sys.argv[3]) as handle:
            touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
    # Compare the nets in both files, touched and kept apart
    for label, group in (("touched", True), ("kept", False)):
        common = [net for net in first if net in second and (net.replace("\\", "") in touched) == group]
        if not common:
            continue
        deltas = sorted(((second[net][1] - first[net][1], net) for net in common), reverse=True)
        cap_first = sum(first[net][0] for net in common)
        cap_second = sum(second[net][0] for net in common)
        elmore_first = sum(first[net][1] for net in common)
        elmore_second = sum(second[net][1] for net in common)
        slower = sum(1 for delta, net in deltas if delta > 1.0)
        faster = sum(1 for delta, net in deltas if delta < -1.0)
        print(f"{label} nets {len(common)}: wire and pin capacitance {cap_first:.1f} -> {cap_second:.1f} fF, "
              f"worst Elmore summed {elmore_first:.1f} -> {elmore_second:.1f} ps, "
              f"{slower} nets over 1 ps slower, {faster} over 1 ps faster")
        for delta, net in deltas[:12]:
            print(f"  {net:40} Elmore {first[net][1]:6.1f} -> {second[net][1]:6.1f} ps, path {first[net][2]:7.1f} -> "
                  f"{second[net][2]:7.1f} ohm, capacitance {first[net][0]:6.2f} -> {second[net][0]:6.2f} fF")


if __name__ == "__main__":
    main()
