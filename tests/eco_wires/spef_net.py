#!/usr/bin/env python3
"""Driver-to-load resistance and Elmore delay of one net in a SPEF file"""
import collections
import sys


def read_net(path, net_name):
    print(f"reading {net_name} from {path}", flush=True)
    names = {}
    section = []
    in_map = False
    in_net = False
    target = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and " " in line.strip():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    if value.strip() == net_name:
                        target = key
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET "):
                in_net = line.split()[1] in (target, net_name)
            if in_net:
                section.append(line.rstrip("\n"))
                if line.startswith("*END"):
                    break
    if not section:
        sys.exit(f"error: net {net_name} not found in {path}")
    return names, section


def expand(names, node):
    if ":" in node:
        key, pin = node.rsplit(":", 1)
        return f"{names.get(key, key)}:{pin}"
    return names.get(node, node)


def main():
    path, net_name = sys.argv[1], sys.argv[2]
    names, section = read_net(path, net_name)
    capacitance = collections.Counter()
    edges = collections.defaultdict(list)
    driver = None
    loads = []
    mode = None
    for line in section:
        if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
            mode = line.strip()
            continue
        fields = line.split()
        if mode == "*CONN" and fields and fields[0] == "*I":
            node = expand(names, fields[1])
            if fields[2] == "O":
                driver = node
            else:
                loads.append(node)
        elif mode == "*CAP" and len(fields) == 3:
            capacitance[expand(names, fields[1])] += float(fields[2])
        elif mode == "*CAP" and len(fields) == 4:
            # Count coupling capacitance as grounded on this net's side
            capacitance[expand(names, fields[1])] += float(fields[3])
        elif mode == "*RES" and len(fields) == 4:
            a, b, r = expand(names, fields[1]), expand(names, fields[2]), float(fields[3])
            edges[a].append((b, r))
            edges[b].append((a, r))
    if driver is None:
        sys.exit(f"error: no driver on {net_name}")

    # Walk the tree from the driver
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
        resistance[node] = resistance[up] + r
        elmore[node] = elmore[up] + r * downstream[node]
    total_cap = sum(capacitance.values())
    print(f"net {net_name}: driver {driver}, {len(loads)} loads, wire and pin capacitance {total_cap * 1000:.2f} fF, "
          f"{sum(len(v) for v in edges.values()) // 2} resistors")
    focus = sys.argv[3:]
    for load in sorted(loads, key=lambda name: -elmore.get(name, -1)):
        instance = load.split(":")[0]
        if focus and instance not in focus:
            continue
        if load not in elmore:
            print(f"  {load:30} not connected")
            continue
        # Ohm times pF gives ps
        print(f"  {load:30} path {resistance[load]:8.1f} ohm  Elmore {elmore[load]:6.1f} ps")


if __name__ == "__main__":
    main()
