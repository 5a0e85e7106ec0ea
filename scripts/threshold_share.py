#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")


def main():
    parser = argparse.ArgumentParser(description="Threshold voltage mix of a placed layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--limit", type=float, default=0.35, help="largest share of SLVT cells")
    args = parser.parse_args()

    with open(args.layout) as handle:
        text = handle.read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    counts = {"logic": {"L": 0, "R": 0, "SL": 0}, "spare": {"L": 0, "R": 0, "SL": 0}}
    faults = []
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M):
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            continue
        counts["spare" if name.startswith("spare_") else "logic"][flavour.group(1)] += 1
        # Flops, clock gates and clock tree buffers stay LVT or RVT.
        if flavour.group(1) == "SL" and (SEQUENTIAL.match(master) or name.startswith("clkbuf")):
            faults.append(f"{name.replace(chr(92), '')} is {master}")

    # Spare cells are counted apart by name. The limit is judged on all cells, spares included.
    counts["all"] = {flavour: counts["logic"][flavour] + counts["spare"][flavour] for flavour in counts["logic"]}
    totals = {part: sum(counts[part].values()) for part in counts}
    print("| Flavour | Logic cells | Share | Spare cells | Share | All cells | Share |")
    print("|---------|-------------|-------|-------------|-------|-----------|-------|")
    for flavour in counts["all"]:
        columns = [f"{counts[part][flavour]} | {100.0 * counts[part][flavour] / max(totals[part], 1):.1f}%" for part in counts]
        print(f"| {flavour}VT | " + " | ".join(columns) + " |")
    print(f"SLVT share of the logic cells alone {100.0 * counts['logic']['SL'] / totals['logic']:.1f}% of {totals['logic']}")
    total = totals["all"]
    share = counts["all"]["SL"] / total
    print(f"SLVT share {100.0 * share:.1f}% of {total} cells, limit {100.0 * args.limit:.0f}%")
    if share > args.limit:
        faults.append(f"SLVT share {100.0 * share:.1f}% is over {100.0 * args.limit:.0f}%")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    print("threshold check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
