#!/usr/bin/env python3
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Design description of the patched copy, with paths from the project's root")
    parser.add_argument("--source", required=True, help="patched copy of the sources")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a speed grade's clock period, for each clock that differs")
    parser.add_argument("--sdc", action="append", default=[], help="a speed grade's constraints, in place of the base's")
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as file:
        design = json.load(file)

    def moved(path):
        return os.path.join(args.source, path)

    # RTL, bench, cases and model come from the copy, the documents and the flow from the project.
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +case_dir={cases}" for plusargs in bench["plusargs"]]

    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            raise SystemExit(f"eco_design: --clock {setting} names no clock of the design")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(path):
            raise SystemExit(f"eco_design: {path} is missing from the patched copy")

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
