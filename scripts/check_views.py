#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+([^\s{;#]+|\{[^}]*\})", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    for name in ("pin_layers_horizontal", "pin_layers_vertical", "grid_pin_layer", "signal_layers", "tap_cell", "fill_cells"):
        if name not in settings:
            raise ViewError(f"{path} sets no {name}")
    return settings


# INTERFACE TABLE
# The ports table of the interface description gives each port's direction, width and edge.
def read_interface(path):
    text = read_text(path)
    table = re.search(r"^Ports\n-+\n.*?\.\. list-table::\n(?:\s+:[^\n]*\n)+\n(.*?)(?=\n\S)", text, re.M | re.S)
    if not table:
        raise ViewError(f"{path}: no ports table under Ports")
    rows = re.split(r"^\s*\* - ", table.group(1), flags=re.M)[1:]
    ports = {}
    for row in rows:
        cells = [cell.strip() for cell in re.split(r"^\s*- ?", row, flags=re.M)]
        if len(cells) != 6:
            raise ViewError(f"{path}: ports table row with {len(cells)} cells: {row.strip()[:60]}")
        name, direction, width, _, edge, _ = cells
        if name == "Port":
            continue
        name = name.strip("`")
        if direction not in ("in", "out") or not width.isdigit() or edge not in ("north", "south", "east", "west"):
            raise ViewError(f"{path}: ports table row not understood: {name} {direction} {width} {edge}")
        ports[name] = {"direction": "INPUT" if direction == "in" else "OUTPUT", "width": int(width), "edge": edge}
    if not ports:
        raise ViewError(f"{path}: the ports table is empty")
    return ports


# ABSTRACT
def read_lef(path, design):
    text = read_text(path)
    macro = re.search(rf"^MACRO {design}\n(.*?)^END {design}", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no macro {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE")
    lef = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "obstructions": {}}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        shapes = shapes_by_layer(pin, path, name)
        if not direction or not shapes:
            raise ViewError(f"{path}: pin {name} has no direction or no shapes")
        lef["pins"][name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if obstructions:
        lef["obstructions"] = shapes_by_layer(obstructions.group(1), path, "OBS")
    return lef


def shapes_by_layer(text, path, owner):
    shapes = {}
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[0] == "RECT" and layer and len(words) == 6:
            shapes[layer].append(tuple(float(value) for value in words[1:5]))
        else:
            raise ViewError(f"{path}: {owner}: line not understood: {line.strip()}")
    return shapes


def edge_of(box, size):
    width, height = size
    touching = []
    if box[0] <= 0:
        touching.append("west")
    if box[2] >= width:
        touching.append("east")
    if box[1] <= 0:
        touching.append("south")
    if box[3] >= height:
        touching.append("north")
    return touching


def covered(boxes, size):
    xs = sorted({0.0, size[0], *(value for box in boxes for value in (box[0], box[2]) if 0 < value < size[0])})
    ys = sorted({0.0, size[1], *(value for box in boxes for value in (box[1], box[3]) if 0 < value < size[1])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                return False
    return True


def layer_range(first, last):
    return [f"M{index}" for index in range(int(first[1:]), int(last[1:]) + 1)]


def check_abstract(lef, ports, settings):
    faults = []
    horizontal = settings["pin_layers_horizontal"]
    vertical = settings["pin_layers_vertical"]
    supply_layer = settings["grid_pin_layer"][0]
    expected = {}
    for name, port in ports.items():
        bits = [name] if port["width"] == 1 else [f"{name}[{bit}]" for bit in range(port["width"])]
        for bit in bits:
            expected[bit] = port
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(expected) - set(signal_pins)):
        faults.append(f"pin {name} is missing from the LEF")
    for name in sorted(set(signal_pins) - set(expected)):
        faults.append(f"pin {name} is not in the interface description")
    for name in sorted(set(expected) & set(signal_pins)):
        port = expected[name]
        pin = signal_pins[name]
        if pin["direction"] != port["direction"]:
            faults.append(f"pin {name} is {pin['direction']}, the interface says {port['direction']}")
        for layer, boxes in pin["shapes"].items():
            if layer not in horizontal + vertical:
                faults.append(f"pin {name} has a shape on {layer}")
                continue
            allowed = ("west", "east") if layer in horizontal else ("north", "south")
            for box in boxes:
                edges = edge_of(box, lef["size"])
                if port["edge"] not in edges:
                    faults.append(f"pin {name} on {layer} stands on {'/'.join(edges) or 'no edge'}, not {port['edge']}")
                elif port["edge"] not in allowed:
                    faults.append(f"pin {name} is on {layer}, which does not cross the {port['edge']} edge")
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            faults.append(f"no {use.lower()} pin")
    for name, pin in supplies.items():
        for layer in pin["shapes"]:
            if layer != supply_layer:
                faults.append(f"supply pin {name} has shapes on {layer}, not only on {supply_layer}")
    top_signal_layer = settings["signal_layers"][0].split("-")[-1]
    for layer in layer_range("M1", top_signal_layer):
        if not covered(lef["obstructions"].get(layer, []), lef["size"]):
            faults.append(f"the obstructions leave part of {layer} open")
    return faults, len(signal_pins), len(supplies)


# NETLISTS
# The netlist with supplies must connect VDD and VSS on every instance, keep the taps and fill,
# and hold exactly the instances of the timing netlist besides them.
def instances(path):
    text = read_text(path)
    found = {}
    for master, name, connections in re.findall(r"^ (\w+) +(\\\S+|\w+) +\((.*?)\);", text, re.M | re.S):
        found[name] = (master, connections)
    if not found:
        raise ViewError(f"{path}: no instances")
    return found


def check_netlists(timing_path, supply_path, tap_fill):
    faults = []
    tap_fill = set(tap_fill)
    timing = instances(timing_path)
    supplied = instances(supply_path)
    unsupplied = [name for name, (_, connections) in supplied.items()
                  if ".VDD(VDD)" not in connections or ".VSS(VSS)" not in connections]
    if unsupplied:
        faults.append(f"{len(unsupplied)} instances without VDD and VSS, such as {unsupplied[0]}")
    extra = {name: master for name, (master, _) in supplied.items() if name not in timing}
    if any(master not in tap_fill for master in extra.values()):
        faults.append("the netlist with supplies has cells beyond taps and fill that the timing netlist lacks")
    if any(name not in supplied for name in timing):
        faults.append("the timing netlist has instances that the netlist with supplies lacks")
    if not extra:
        faults.append("the netlist with supplies holds no taps or fill")
    if any(master in tap_fill for master, _ in timing.values()):
        faults.append("the timing netlist still holds taps or fill")
    return faults, len(supplied), len(extra)


# PORT TIMING
def write_wrapper(lef, design, path):
    buses = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [pin["direction"].lower(), set()])[1].add(bit)
    declarations = []
    for base, (direction, bits) in sorted(buses.items()):
        width = "" if bits == {None} else f" [{max(bits)}:{min(bits)}]"
        declarations.append(f"  {direction}{width} {base}")
    connections = [f"    .{base}({base})" for base in sorted(buses)]
    with open(path, "w") as handle:
        handle.write(f"module {design}_wrapper (\n" + ",\n".join(declarations) + "\n);\n")
        handle.write(f"  {design} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


CHECKS = ("setup rise", "setup fall", "hold rise", "hold fall")


def port_slack(run, side, corner, output, log, extra):
    environment = dict(os.environ, CHECK_SIDE=side, CHECK_CORNER=corner, CHECK_OUT=output, **extra)
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(run) + ["scripts/port_slack.tcl"], env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if status or not os.path.exists(output):
        raise ViewError(f"{side} timing at the {corner} corner failed, see {log}")
    slack = {}
    for line in read_text(output).splitlines():
        words = line.split()
        if len(words) != 15:
            raise ViewError(f"{output}: line not understood: {line}")
        name, direction = words[0], words[1]
        values = [None if word == "-" else float(word) for word in words[3:]]
        slack[name] = {"direction": direction, "load": None if words[2] == "-" else float(words[2])}
        for index, check in enumerate(CHECKS):
            slack[name][check] = dict(zip(("slack", "credit", "driver"), values[3 * index:3 * index + 3]))
    return slack


def describe(value, unit="ps"):
    return "none" if value is None else f"{value:.2f} {unit}"


# Two differences lie outside the views and are taken out before the comparison:
# - The block credits the clock path that an output register shares with the reference
#   register. The model counts from its clock pin and cannot, so the credit is taken off the
#   block's slack. The timer gives the hold credit as a negative adjustment of the required time.
# - The driving cell of an input sees the extracted wire in the block and the same load as a
#   lumped pin capacitance in the model, which delays it by up to a few ps more. Slack is
#   compared from the port on, once the two loads are seen to agree.
def compare(block, model, tolerance):
    faults = []
    compared = 0
    worst = {"setup": 0.0, "hold": 0.0}
    largest_credit = 0.0
    largest_driver = 0.0
    for name in sorted(set(block) | set(model)):
        if name not in block or name not in model:
            faults.append(f"{name} is timed on one side only")
            continue
        counted = False
        own_load = block[name]["load"]
        seen_load = model[name]["load"]
        if (own_load is None) != (seen_load is None) or own_load is not None and \
                abs(seen_load - own_load) > max(0.01, 0.01 * own_load):
            faults.append(f"{name}: load {describe(seen_load, 'fF')} through the model, "
                          f"{describe(own_load, 'fF')} in the block")
        for check in CHECKS:
            own = block[name][check]
            seen = model[name][check]
            if own["slack"] is None and seen["slack"] is None:
                continue
            if own["slack"] is None or seen["slack"] is None:
                faults.append(f"{name} {check}: {describe(own['slack'])} in the block, "
                              f"{describe(seen['slack'])} through the model")
                continue
            sign = 1 if check.startswith("setup") else -1
            credit = sign * own["credit"]
            largest_credit = max(largest_credit, credit)
            driver = 0.0
            if own["driver"] is not None and seen["driver"] is not None:
                driver = seen["driver"] - own["driver"]
            if abs(driver) > abs(largest_driver):
                largest_driver = driver
            expected = own["slack"] - credit
            found = seen["slack"] + sign * driver
            difference = found - expected
            kind = check.split()[0]
            if abs(difference) > abs(worst[kind]):
                worst[kind] = difference
            if abs(difference) > tolerance:
                faults.append(f"{name} {check}: {found:.2f} ps through the model, {expected:.2f} ps in the block "
                              f"({difference:+.2f} ps)")
            counted = True
        compared += counted
    if not compared:
        faults.append("no port was compared")
    return faults, compared, worst, largest_credit, largest_driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--run", required=True, help="command that runs a layout script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--constraints", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--tolerance", type=float, default=2.0)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    design = args.design
    failed = False

    def report(title, faults):
        nonlocal failed
        for fault in faults[:40]:
            print(f"  FAIL {fault}")
        if len(faults) > 40:
            print(f"  ... and {len(faults) - 40} more")
        failed |= bool(faults)
        print(f"{title}: {'FAIL' if faults else 'pass'}")

    try:
        settings = read_settings(args.settings)
        ports = read_interface(args.interface)
        lef = read_lef(os.path.join(args.views, f"{design}.lef"), design)
        faults, signal_count, supply_count = check_abstract(lef, ports, settings)
        print(f"abstract: {signal_count} signal pins against {len(ports)} ports of the interface, {supply_count} supply pins")
        report("abstract", faults)

        faults, instance_count, tap_fill_count = check_netlists(
            os.path.join(args.views, f"{design}.v"), os.path.join(args.views, f"{design}_pg.v"),
            settings["tap_cell"] + settings["fill_cells"])
        print(f"netlists: {instance_count} instances with supplies, {tap_fill_count} of them taps and fill")
        report("netlists", faults)

        wrapper = os.path.join(args.work, f"{design}_wrapper.v")
        write_wrapper(lef, design, wrapper)
        models = dict(item.split("=", 1) for item in args.liberty)
        handoff = dict(item.split("=", 1) for item in args.constraints)
        for corner in args.corners:
            liberty = models.get(corner, os.path.join(args.views, f"{design}_{corner}.lib"))
            constraints = handoff.get(corner, os.path.join(args.views, f"{design}_func_{corner}.sdc"))
            for path in (liberty, constraints):
                read_text(path)
            block = port_slack(args.run, "block", corner, os.path.join(args.work, f"block_{corner}.txt"),
                               os.path.join(args.work, f"block_{corner}.log"), {})
            model = port_slack(args.run, "model", corner, os.path.join(args.work, f"model_{corner}.txt"),
                               os.path.join(args.work, f"model_{corner}.log"),
                               {"CHECK_LEF": os.path.join(args.views, f"{design}.lef"), "CHECK_LIBERTY": liberty,
                                "CHECK_WRAPPER": wrapper, "CHECK_CONSTRAINTS": constraints})
            faults, compared, worst, credit, driver = compare(block, model, args.tolerance)
            print(f"timing {corner}: {os.path.basename(liberty)} with {os.path.basename(constraints)}, "
                  f"{compared} ports compared, worst difference "
                  f"setup {worst['setup']:+.2f} ps, hold {worst['hold']:+.2f} ps (limit {args.tolerance} ps)")
            print(f"  taken out: reconvergence credit up to {credit:.2f} ps, driving cell delay up to {driver:+.2f} ps")
            report(f"timing {corner}", faults)
    except (ViewError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print("views check: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
