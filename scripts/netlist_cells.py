#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_shift import write_cell_models


def main():
    parser = argparse.ArgumentParser(description="Models of a netlist's cells from their Liberty functions")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro models, which are left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    count = write_cell_models(args.netlist, args.libs, args.macros, args.out)
    print(f"{count} cell models written to {args.out}")


if __name__ == "__main__":
    main()
