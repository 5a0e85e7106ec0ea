#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_shift import cell_model, liberty_cells, netlist_masters


def main():
    parser = argparse.ArgumentParser(description="Models of a netlist's cells from their Liberty functions")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro models, which are left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, _ = netlist_masters(args.netlist, "tabora_rcb")
    macros = {os.path.splitext(os.path.basename(model))[0] for model in args.macros}
    cells = liberty_cells(args.libs, masters - macros)
    physical = {name for name in masters - macros - set(cells) if re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    missing = sorted(masters - macros - set(cells) - physical)
    if missing:
        sys.exit(f"no Liberty for {', '.join(missing[:5])}")
    with open(args.out, "w") as handle:
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]) + "\n\n")
        for name in sorted(physical):
            handle.write(f"module {name};\nendmodule\n\n")
    print(f"{len(cells)} cell models written to {args.out}")


if __name__ == "__main__":
    main()
