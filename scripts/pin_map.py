#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--design", default="tabora_rcb")
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {args.design}\n(.*?)^END {args.design}", text, re.M | re.S)
    if not macro:
        sys.exit(f"error: no macro {args.design} in {args.lef}")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", macro.group(1), re.M)
    if not size:
        sys.exit("error: the macro has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    buses = defaultdict(list)
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.M | re.S):
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", body)
        if not layer or not rect:
            sys.exit(f"error: pin {name} has no layer or shape")
        x0, y0, x1, y1 = map(float, rect.groups())
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edges = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(edges, key=edges.get)
        if edges[edge] > 0.5:
            sys.exit(f"error: pin {name} does not stand on an edge")
        position = x if edge in ("north", "south") else y
        bus = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
        buses[bus.group(1)].append((int(bus.group(2)) if bus.group(2) else None, edge, layer.group(1), position))

    print(f"{'edge':6} {'port':16} {'bits':>5} {'layers':8} {'from um':>8} {'to um':>8}  order")
    rows = []
    for port, pins in buses.items():
        edges = {pin[1] for pin in pins}
        if len(edges) != 1:
            sys.exit(f"error: {port} spreads over {sorted(edges)}")
        layers = "/".join(sorted({pin[2] for pin in pins}))
        positions = [pin[3] for pin in pins]
        order = "-"
        if len(pins) > 1:
            by_index = [pin[3] for pin in sorted(pins)]
            ascending = all(a < b for a, b in zip(by_index, by_index[1:]))
            descending = all(a > b for a, b in zip(by_index, by_index[1:]))
            along = "x" if pins[0][1] in ("north", "south") else "y"
            order = f"bit 0 at low {along}" if ascending else f"bit 0 at high {along}" if descending else "mixed"
        rows.append((pins[0][1], min(positions), port, len(pins), layers, max(positions), order))
    for edge, low, port, bits, layers, high, order in sorted(rows):
        print(f"{edge:6} {port:16} {bits:5} {layers:8} {low:8.3f} {high:8.3f}  {order}")


if __name__ == "__main__":
    main()
