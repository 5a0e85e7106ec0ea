import argparse
import collections
import csv
import re
import sys

UNITS = ["u_in", "u_table", "u_phasor", "u_cmul", "u_corr", "u_drift", "u_acc0", "u_acc1", "u_out",
         "u_regport"]
TOP = "tabora_rcb"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}
MACROS = {"fakeram_256x64": 5.0, "fakeregfile_32x46": 1.0}   # counted mW per instance


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            connections[pin] = net.strip()
        instances[name.lstrip("\\")] = (cell, connections)
    return instances


def unit_of_name(name):
    head = name.split(".")[0]
    if head in UNITS:
        return head
    if head == "u_ref":
        return "u_ref"
    return TOP


def is_named(cell):
    return cell.startswith(("SDF", "DFF", "ASYNC", "ICG")) or cell in MACROS


def is_clock_cell(name):
    return name.startswith(("clkbuf_", "clkload"))


def is_spare(name):
    return name.startswith("spare_")


# Registers and clock gates carry their unit's name after synthesis, and other cells don't. Each
# other cell takes the unit that most of its loads belong to, working back from the registers,
# so that a unit's figure includes the logic and repair buffers in front of its registers. Spare
# cells are a unit of their own by name, used or not, and give no votes.
def assign_units(instances):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads[net].append(name)

    units = {}
    for name, (cell, pins) in instances.items():
        if is_spare(name):
            units[name] = "spare cells"
        elif is_named(cell):
            units[name] = unit_of_name(name)
        elif is_clock_cell(name):
            units[name] = "clock tree"

    sys.setrecursionlimit(100000)
    visiting = set()

    def resolve(name):
        if name in units:
            return units[name]
        if name in visiting:
            return None
        visiting.add(name)
        votes = collections.Counter()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load in loads.get(net, []):
                unit = resolve(load)
                if unit is not None and unit not in ("clock tree", "spare cells"):
                    votes[unit] += 1
        visiting.discard(name)
        units[name] = votes.most_common(1)[0][0] if votes else TOP
        return units[name]

    for name in instances:
        resolve(name)
    return units


def power_by_unit(netlist, report, counts=MACROS):
    instances = read_netlist(netlist)
    units = assign_units(instances)
    totals = collections.Counter()
    macros = collections.Counter()
    spares = collections.Counter()
    counted = 0.0
    with open(report) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            name = row["instance"]
            watts = float(row["total_w"])
            if row["cell"] in MACROS:
                kind = "reference store" if name.startswith("u_ref.") else \
                    "register file" if row["cell"] == "fakeregfile_32x46" else "accumulation banks"
                macros[kind] += watts * 1e3
                counted += counts[row["cell"]]
                continue
            if name not in units:
                if watts:
                    sys.exit(f"error: {name} has power but is not in the netlist")
                continue
            totals[units[name]] += watts * 1e3
            if units[name] == "spare cells":
                spares["cells"] += 1
                spares["total_uw"] += watts * 1e6
                spares["leakage_uw"] += float(row["leakage_w"]) * 1e6
    return totals, macros, counted, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", nargs=3, metavar=("NAME", "NETLIST", "POWER"),
                        required=True, help="a run's name, routed netlist and instances.tsv")
    parser.add_argument("--macro-mw", action="append", nargs=3, default=[], metavar=("NAME", "MACRO", "MW"),
                        help="a run's counted figure for one macro, where its grade counts another than the base's")
    args = parser.parse_args()

    names = [name for name, _, _ in args.run]
    counts = {name: dict(MACROS) for name in names}
    for name, macro, figure in args.macro_mw:
        if name not in counts or macro not in MACROS:
            sys.exit(f"error: --macro-mw {name} {macro}: no such run or macro")
        counts[name][macro] = float(figure)

    columns = []
    for name, netlist, report in args.run:
        columns.append((name, *power_by_unit(netlist, report, counts[name])))

    rows = [(unit, [column[1][unit] for column in columns]) for unit in UNITS + [TOP, "spare cells", "clock tree"]]
    rows.append(("standard cells, rows above", [sum(column[1].values()) for column in columns]))
    for kind in ("accumulation banks", "reference store", "register file"):
        rows.append((f"{kind}, timing views", [column[2][kind] for column in columns]))
    rows.append(("macros, counted figure", [column[3] for column in columns]))
    rows.append(("total", [sum(column[1].values()) + sum(column[2].values()) + column[3]
                           for column in columns]))

    headers = ["Unit"] + [f"Run {column[0]} (mW)" for column in columns]
    widths = [max(len(headers[0]), max(len(row[0]) + 4 for row in rows))] + [len(h) for h in headers[1:]]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header.ljust(width) for header, width in zip(headers, widths)))
    print(rule)
    for label, values in rows:
        label = f"``{label}``" if label.startswith("u_") or label == TOP else label
        print("  ".join([label.ljust(widths[0])] + [f"{value:.2f}".rjust(width)
                                                     for value, width in zip(values, widths[1:])]))
    print(rule)
    # The spares draw microwatts, which the table rounds away.
    for column in columns:
        spares = column[4]
        print(f"Run {column[0]}: {spares['cells']} spare cells, {spares['total_uw']:.3f} uW, "
              f"of it {spares['leakage_uw']:.3f} uW leakage")


if __name__ == "__main__":
    main()
