#!/usr/bin/env python3
"""Wire comparison of two DEF files"""
import re
import sys


def read_nets(path):
    print(f"reading {path}", flush=True)
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for entry in text[start:end].split(" ;"):
        entry = entry.strip()
        match = re.search(r"^(?:NETS \d+\s*;\s*)?- (\S+)", entry, re.S)
        if not match:
            continue
        name = match.group(1)
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", entry, re.S)
        elements = []
        if routed:
            for element in re.split(r"\bNEW\b", routed.group(1)):
                element = re.sub(r"\+ \w+.*$", "", element, flags=re.S)
                # Compare shapes only: a rule's wires come back marked TAPER once the rule is put back
                elements.append(" ".join(word for word in element.split() if word != "TAPER"))
        nets[name] = sorted(elements)
    return nets


def main():
    before, after = read_nets(sys.argv[1]), read_nets(sys.argv[2])
    skip = set()
    if len(sys.argv) > 3:
        with open(sys.argv[3]) as handle:
            skip = {line.strip() for line in handle if line.strip()}
    # Count unchanged and changed nets, touched ones apart
    same = changed = touched_changed = only_before = only_after = 0
    changed_names = []
    for name, elements in before.items():
        if name not in after:
            only_before += 1
            continue
        if elements == after[name]:
            same += 1
        elif name in skip:
            touched_changed += 1
        else:
            changed += 1
            changed_names.append(name)
    only_after = sum(1 for name in after if name not in before)
    routed_before = sum(1 for elements in before.values() if elements)
    print(f"nets before {len(before)}, routed {routed_before}; nets after {len(after)}")
    print(f"identical wires {same}, changed touched nets {touched_changed}, changed untouched nets {changed}")
    print(f"nets only before {only_before}, only after {only_after}")
    for name in changed_names[:20]:
        print(f"  changed untouched: {name}")
    if len(sys.argv) > 4:
        with open(sys.argv[4], "w") as handle:
            handle.write("\n".join(changed_names) + "\n")


main()
