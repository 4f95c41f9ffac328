#!/usr/bin/env python3
"""Wire totals of a DEF file: length and patches by layer, vias by type"""
import collections
import re
import sys


def totals(path):
    print(f"reading {path}", flush=True)
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    length = collections.Counter()
    patches = collections.Counter()
    vias = collections.Counter()
    for entry in text[start:end].split(" ;"):
        routed = re.search(r"\+ (?:ROUTED|FIXED) (.*)", entry, re.S)
        if not routed:
            continue
        for element in re.split(r"\bNEW\b", routed.group(1)):
            element = re.sub(r"\+ \w+.*$", "", element, flags=re.S)
            tokens = re.findall(r"\(\s*[^)]*\)|\S+", element)
            layer = tokens[0]
            last = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token.startswith("("):
                    fields = token.strip("() ").split()
                    if last is not None and index > 0 and tokens[index - 1] == "RECT":
                        patches[layer] += 1
                        index += 1
                        continue
                    x = last[0] if fields[0] == "*" else int(fields[0])
                    y = last[1] if fields[1] == "*" else int(fields[1])
                    if last is not None and (tokens[index - 1].startswith("(") or tokens[index - 1].startswith("VIA")):
                        length[layer] += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                elif token.startswith("VIA"):
                    vias[token] += 1
                    match = re.match(r"VIA(\d)(\d)", token)
                    if match:
                        low, high = f"M{match.group(1)}", f"M{match.group(2)}"
                        layer = high if layer == low else low
                index += 1
    return length, patches, vias


def main():
    results = [totals(path) for path in sys.argv[1:]]
    layers = sorted({layer for result in results for layer in result[0]} | {layer for result in results for layer in result[1]})
    print("layer  " + "  ".join(f"{'length um':>12} {'patches':>8}" for _ in results))
    for layer in layers:
        print(f"{layer:6} " + "  ".join(f"{result[0][layer] / 1000:12.1f} {result[1][layer]:8d}" for result in results))
    names = sorted({name for result in results for name in result[2]})
    for name in names:
        print(f"{name:6} " + "  ".join(f"{result[2][name]:12d}" for result in results))


main()
