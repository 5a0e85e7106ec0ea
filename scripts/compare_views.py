#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUPS = [
    ("stream inputs", r"s_axis_t(data|valid|last|user)"),
    ("s_axis_tready", r"s_axis_tready"),
    ("stream outputs", r"m_axis_t(data|valid|last|user)"),
    ("m_axis_tready", r"m_axis_tready"),
    ("register inputs", r"cfg_(req|we|addr|wdata)"),
    ("register outputs", r"cfg_(ack|rdata)"),
    ("resets", r"(rst_n|cfg_rst_n)"),
    ("scan inputs", r"scan_(in|en)"),
    ("scan outputs", r"scan_out"),
]
CORNERS = ["slow", "typical", "fast"]


# The views check writes each port's worst setup and hold slack of the routed block, for a rising
# and a falling edge, in columns 3, 6, 9 and 12.
def read_slacks(folder, corner):
    path = os.path.join(folder, f"block_{corner}.txt")
    if not os.path.exists(path):
        sys.exit(f"compare_views: {path} is missing")
    worst = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 15:
            sys.exit(f"compare_views: unread line in {path}: {line.strip()}")
        group = group_of(fields[0])
        if group is None:
            continue
        for check, columns in (("setup", (3, 6)), ("hold", (9, 12))):
            for column in columns:
                if fields[column] == "-":
                    continue
                value = float(fields[column])
                key = (group, check)
                worst[key] = min(worst.get(key, value), value)
    return worst


def group_of(port):
    base = port.split("[")[0]
    if base in ("clk", "cfg_clk"):
        return None
    for group, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return group
    sys.exit(f"compare_views: port {port} is in no port group")


def main():
    parser = argparse.ArgumentParser(description="Worst port slack of each port group in two releases' views checks")
    parser.add_argument("old", help="views check folder of the earlier release")
    parser.add_argument("new", help="views check folder of the later release")
    args = parser.parse_args()

    print(f"{'':<24}" + "".join(f" {corner + ' corner, ps':>23}" for corner in CORNERS))
    print(f"{'port group':<17} {'check':<6}" + f" {'old':>8} {'new':>7} {'change':>6}" * len(CORNERS))
    tables = {corner: (read_slacks(args.old, corner), read_slacks(args.new, corner)) for corner in CORNERS}
    for group, _ in GROUPS:
        for check in ("setup", "hold"):
            cells = []
            for corner in CORNERS:
                old, new = tables[corner]
                key = (group, check)
                if key not in old and key not in new:
                    cells.append(f" {'-':>23}")
                    continue
                if (key in old) != (key in new):
                    sys.exit(f"compare_views: {group} {check} at {corner} is timed in one release only")
                cells.append(f" {old[key]:>8.1f} {new[key]:>7.1f} {new[key] - old[key]:>+6.1f}")
            print(f"{group:<17} {check:<6}" + "".join(cells))


if __name__ == "__main__":
    main()
