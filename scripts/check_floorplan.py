#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([^\s{;#]+|\{[^}]*\})", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_spare_kinds(path):
    with open(path) as handle:
        text = handle.read()
    # A speed grade's settings follow the base's in one file, so the last list stands.
    blocks = re.findall(r"^set spare_kinds \{(.*?)^\}", text, re.M | re.S)
    if not blocks:
        sys.exit(f"error: no spare_kinds in {path}")
    kinds = []
    for kind, entry in re.findall(r"(\w+)\s+\{([^}]*)\}", blocks[-1]):
        base, *flavours = entry.split()
        kinds.append((kind, base, flavours))
    return kinds


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                    cells[macro] = {"size": None, "pins": {}}
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1]
    return cells


def read_def(path):
    layout = {"components": {}, "pins": {}, "blockages": 0, "soft_blockages": 0, "channels": [], "rows": [], "power_pins": []}
    with open(path) as handle:
        text = handle.read()
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        layout["rows"].append((x, y, x + count_x * step_x, y))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        name = name.replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
        layout["components"][name] = {
            "master": master,
            "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in pins.group(1).split(";") if pins else []:
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        box = None
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            lx, ly, ux, uy = (int(value) for value in layer.groups()[1:])
            box = (x + lx, y + ly, x + ux, y + uy)
        pin = {"layer": layer.group(1) if layer else None, "place": box, "use": use.group(1) if use else "SIGNAL"}
        if pin["use"] in ("POWER", "GROUND"):
            layout["power_pins"].append(pin)
        else:
            layout["pins"][name] = pin
    layout["nets"] = {}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in nets.group(1).split(";") if nets else []:
        match = re.match(r"\s*-\s+(\S+)([^+]*)", entry)
        if match:
            name = match.group(1).replace("\\", "")
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
            layout["nets"][name] = pins
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            if "PLACEMENT" in entry:
                layout["blockages"] += 1
                if "+ SOFT" in entry:
                    layout["soft_blockages"] += 1
                    rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                    if rect:
                        layout["channels"].append(tuple(int(value) for value in rect.groups()))
    return layout


def edge_of(box, die, reach):
    x0, y0, x1, y1 = die
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    gaps = {"north": y1 - centre_y, "south": centre_y - y0, "west": centre_x - x0, "east": x1 - centre_x}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= reach else "inside"


def expected_edge(name):
    if name.startswith("s_axis_"):
        return "north"
    if name.startswith("m_axis_"):
        return "south"
    return "west"


# SCAN CHAINS
# A chain is followed from scan_in through each flop's SI and QN, and through any buffers that
# repair put on the way, to scan_out. A flop's clock is traced back through buffers and clock
# gates to its port.
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")


def trace_chains(layout, count):
    components = layout["components"]
    net_of = {}
    for net, pins in layout["nets"].items():
        for pin in pins:
            net_of[pin] = net

    def scan_loads(net, seen):
        found = []
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN" and pin.startswith("scan_out["):
                found.append(("PIN", pin))
            elif inst != "PIN" and pin == "SI" and components[inst]["master"].startswith("SDF"):
                found.append((inst, pin))
            elif inst != "PIN" and pin == "A" and BUFFER.match(components[inst]["master"]) and inst not in seen:
                seen.add(inst)
                following = net_of.get((inst, "Y"))
                if following:
                    found.extend(scan_loads(following, seen))
        return found

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            pins = layout["nets"][net]
            ports = [pin for owner, pin in pins if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [(owner, pin) for owner, pin in pins if owner != "PIN" and pin in ("Y", "GCLK")]
            if not drivers:
                return None
            owner, pin = drivers[0]
            net = net_of.get((owner, "CLK" if pin == "GCLK" else "A"))
        return None

    chains = []
    for index in range(count):
        chain = []
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        loads = scan_loads(start, set()) if start else []
        fault = None
        while True:
            if len(loads) != 1:
                fault = f"chain {index} forks or breaks after {len(chain)} flops ({len(loads)} scan loads)"
                break
            inst, pin = loads[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    fault = f"chain {index} ends on {pin}"
                break
            if inst in chain:
                fault = f"chain {index} loops at {inst}"
                break
            chain.append(inst)
            following = net_of.get((inst, "QN"))
            loads = scan_loads(following, set()) if following else []
        chains.append({"flops": chain, "fault": fault, "clocks": {clock_of(inst) for inst in chain}})
    return chains


# SPARE CELLS
# Groups are numbered row by row from the south-west over the grid points that fall neither in a
# macro halo nor in a pin channel. A spare with any input off its own group's tie nets is used,
# and keeps its name, so the tie and chain rules hold for unused spares alone.


def box_of(part, cells, dbu):
    x, y, orient = part["place"]
    width, height = cells[part["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def spare_points(grid, core, keep_outs):
    columns, rows = (int(value) for value in grid.split())
    x0, y0, x1, y1 = core
    points = []
    for row in range(rows):
        for column in range(columns):
            x = math.floor(x0 + (column + 0.5) * (x1 - x0) / columns + 0.5)
            y = math.floor(y0 + (row + 0.5) * (y1 - y0) / rows + 0.5)
            if not any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in keep_outs):
                points.append((column, row, x, y))
    return points


def read_used_spares(path, faults):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) < 2:
                faults.append(f"{path} line {number}: {words[0]} has no note of what used it")
            if words[0] in listed:
                faults.append(f"{path} line {number}: {words[0]} is listed twice")
            listed[words[0]] = " ".join(words[1:])
    return listed


def check_spares(layout, settings, kinds, cells, core, faults):
    components = layout["components"]
    nets = layout["nets"]
    dbu = layout["dbu"]
    net_of = {pin: net for net, pins in nets.items() for pin in pins}
    keep_outs = list(layout["channels"])
    for part in components.values():
        if part["halo"] and part["place"]:
            x0, y0, x1, y1 = box_of(part, cells, dbu)
            left, bottom, right, top = part["halo"]
            keep_outs.append((x0 - left, y0 - bottom, x1 + right, y1 + top))

    tie_base, *tie_flavours = settings["spare_tie"].split()
    members = [(kind, index, f"{base}_ASAP7_75t_{flavour}")
               for kind, base, flavours in kinds for index, flavour in enumerate(flavours)]
    members += [("tielo", index, f"{tie_base}_ASAP7_75t_{flavour}") for index, flavour in enumerate(tie_flavours)]
    radius = float(settings["spare_radius"])
    spares = {"groups": [], "kinds": {}, "used": {}, "unused": set()}
    expected = set()
    for group, (column, row, x, y) in enumerate(spare_points(settings["spare_grid"], core, keep_outs)):
        prefix = f"spare_{group:02d}"
        ties = set()
        for index in range(len(tie_flavours)):
            net = f"{prefix}_tielo_{index}_net"
            if (f"{prefix}_tielo_{index}", "L") in nets.get(net, []):
                ties.add(net)
        missing = []
        for kind, index, master in members:
            name = f"{prefix}_{kind}_{index}"
            expected.add(name)
            part = components.get(name)
            if part is None:
                missing.append(name)
                continue
            spares["kinds"][kind] = spares["kinds"].get(kind, 0) + 1
            if part["master"] != master:
                faults.append(f"{name} is {part['master']}, not {master}")
            if part["place"] is None or part["master"] not in cells:
                faults.append(f"{name} is not placed or its cell {part['master']} is unknown")
                continue
            box = box_of(part, cells, dbu)
            distance = math.hypot((box[0] + box[2]) / 2 - x, (box[1] + box[3]) / 2 - y) / dbu
            if distance > radius:
                faults.append(f"{name} is {distance:.2f} um from its grid point, more than {radius:g} um")
            if any(overlaps(box, keep_out) for keep_out in keep_outs):
                faults.append(f"{name} stands in a macro halo or a pin channel")
            pins = cells[part["master"]]["pins"]
            off = [pin for pin, direction in pins.items() if direction == "INPUT" and net_of.get((name, pin)) not in ties]
            if off:
                spares["used"][name] = off
                continue
            spares["unused"].add(name)
            for pin, direction in pins.items():
                net = net_of.get((name, pin))
                if kind != "tielo" and direction == "OUTPUT" and net and len(nets[net]) > 1:
                    faults.append(f"unused spare {name} drives {net}")
        if len(missing) == len(members):
            faults.append(f"group {prefix} is missing at column {column} row {row} ({x / dbu:.2f}, {y / dbu:.2f})")
            continue
        faults.extend(f"{name} is missing" for name in missing)
        spares["groups"].append((prefix, x, y))
    extra = sorted(name for name in components if name.startswith("spare_") and name not in expected)
    faults.extend(f"{name} is not a spare of the settings" for name in extra)
    return spares


def layer_index(name):
    return int(name.lstrip("M"))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed layout")
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan-def", required=True, help="layout after the scan swap, before any repair")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--spares-used", required=True, help="spares that an ECO used, each with what used it")
    args = parser.parse_args()

    faults = []
    settings = read_settings(args.settings)
    lefs = os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    cells = read_lef_cells(lefs)

    # UTILIZATION
    floorplan = read_def(args.floorplan_def)
    dbu = floorplan["dbu"]
    margin = float(settings["die_margin"]) * dbu
    x0, y0, x1, y1 = floorplan["die"]
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin) / dbu / dbu
    tap = settings["tap_cell"]
    used = sum(math.prod(cells[part["master"]]["size"]) for part in floorplan["components"].values() if part["master"] != tap)
    target = float(settings["core_utilization"])
    utilization = used / core_area
    print(f"utilization {utilization:.3f} of a {core_area:.0f} um2 core (target {target:.2f})")
    if abs(utilization - target) > 0.02:
        faults.append(f"utilization {utilization:.3f} is not within 0.02 of {target:.2f}")
    width, height = (x1 - x0 - 2 * margin) / dbu, (y1 - y0 - 2 * margin) / dbu
    aspect = float(settings["core_aspect"])
    if abs(width / height - aspect) > 0.1:
        faults.append(f"core {width:.1f} x {height:.1f} um is not a {aspect:.0f}:1 strip")

    layout = read_def(args.placed)
    dbu = layout["dbu"]
    die = layout["die"]
    core_x0 = die[0] + margin
    core_x1 = die[2] - margin
    core_y0 = die[1] + margin
    core_y1 = die[3] - margin
    centre = (die[0] + die[2]) / 2

    # MACROS
    macros = {name: part for name, part in layout["components"].items() if part["master"] in (settings["bank_master"], settings["state_master"])}
    if len(macros) != 10:
        faults.append(f"{len(macros)} macros instead of 10")
    for name, part in sorted(macros.items()):
        if part["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y, orient = part["place"]
        orientation = ORIENTATION.get(orient, orient)
        lane = re.match(r"u_acc(\d)\.u_bank\d\.u_mem$", name)
        if lane:
            want = "MY" if lane.group(1) == "0" else "R0"
            side_ok = x < centre if lane.group(1) == "0" else x > centre
            if not side_ok:
                faults.append(f"{name} is on the wrong side of the centre")
            if y != core_y0:
                faults.append(f"{name} is not on the south edge of the core")
        elif name == "u_ref.u_mem":
            want = "MY"
        elif name == "u_drift.u_state.u_mem":
            want = "R0"
        else:
            faults.append(f"{name} is an unexpected macro")
            continue
        if orientation != want:
            faults.append(f"{name} is {orientation}, not {want}")
        if not part["halo"]:
            faults.append(f"{name} has no halo")
        print(f"macro {name} {orientation} at ({x / dbu:.2f}, {y / dbu:.2f})")

    # KEEP-OUTS
    channels = 8
    if layout["soft_blockages"] < channels:
        faults.append(f"{layout['soft_blockages']} soft blockages in the pin channels, expected {channels}")

    # PINS
    misplaced = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["place"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = edge_of(pin["place"], die, dbu)
        if side != expected_edge(name):
            misplaced.append(f"{name} on the {side} edge")
        if pin["layer"] and layer_index(pin["layer"]) > 7:
            misplaced.append(f"{name} on {pin['layer']}")
    print(f"pins {len(layout['pins'])}, misplaced {len(misplaced)}")
    faults.extend(misplaced)
    if len(layout["pins"]) != 362:
        faults.append(f"{len(layout['pins'])} signal pins instead of 362")

    # LAYERS
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if layer_index(high) > 7 or layer_index(low) < 1:
            faults.append(f"{key} {settings[key]} reaches beyond M1 to M7")
    supply_layers = {pin["layer"] for pin in layout["power_pins"]}
    if supply_layers != {settings["grid_pin_layer"]} or settings["grid_pin_layer"] != "M9":
        faults.append(f"supply pins on {sorted(supply_layers)}, not on M9")

    # SCAN
    plain = [name for name, part in layout["components"].items() if re.match(r"DFF[HL]QN", part["master"])]
    scan = [name for name, part in layout["components"].items() if part["master"].startswith("SDF")]
    spare_flops = [name for name in scan if name.startswith("spare_")]
    print(f"scan flops {len(scan)}, of them {len(spare_flops)} spares, plain flops {len(plain)}")
    if plain or not scan:
        faults.append(f"{len(plain)} flops were not swapped for scan flops")
    chains = trace_chains(layout, int(settings["scan_chain_count"]))
    chained = set()
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        chained.update(flops)
        clocks = ",".join(sorted(str(clock) for clock in chain["clocks"]))
        print(f"chain {index}: {len(flops)} flops on {clocks}")
        if chain["fault"]:
            faults.append(chain["fault"])
        want = "cfg_clk" if index == len(chains) - 1 else "clk"
        if chain["clocks"] != {want}:
            faults.append(f"chain {index} is clocked by {clocks}, not {want} alone")
        for position, inst in enumerate(flops):
            first = re.match(r"(.*_sync)\.first_stage\$", inst)
            if first and (position + 1 == len(flops) or not flops[position + 1].startswith(first.group(1) + ".q$")):
                faults.append(f"chain {index} leaves synchronizer stage {inst} for another flop than its second stage")
    core = [len(chain["flops"]) for chain in chains[:-1]]
    if core and max(core) - min(core) > 2:
        faults.append(f"core chains are unbalanced: {min(core)} to {max(core)} flops")

    # SPARES
    core_box = (core_x0, core_y0, core_x1, core_y1)
    spares = check_spares(layout, settings, read_spare_kinds(args.settings), cells, core_box, faults)
    print(f"spare groups {len(spares['groups'])} on a {settings['spare_grid'].replace(' ', ' x ')} grid")
    print("spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in spares["kinds"].items()))
    listed = read_used_spares(args.spares_used, faults)
    print(f"used spares {len(spares['used'])}, listed {len(listed)}")
    for name, pins in sorted(spares["used"].items()):
        if name not in listed:
            faults.append(f"{name} is used ({', '.join(pins)} off its tie nets) but not listed in {args.spares_used}")
    for name in sorted(listed):
        if name in spares["unused"]:
            faults.append(f"{name} is listed in {args.spares_used} but still unused")
        elif name not in spares["used"]:
            faults.append(f"{name} is listed in {args.spares_used} but is no spare of the layout")
    unused_flops = spares["unused"].intersection(spare_flops)
    for name in sorted(unused_flops & chained):
        faults.append(f"unused spare {name} is in a scan chain")
    unchained = sorted(set(scan) - chained - unused_flops)
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")

    # DISTANCE TO THE NEAREST GROUP
    farthest = (0.0, None)
    for name in scan:
        part = layout["components"][name]
        if name.startswith("spare_") or part["place"] is None:
            continue
        box = box_of(part, cells, dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((math.hypot(x - gx, y - gy) for _, gx, gy in spares["groups"]), default=math.inf)
        farthest = max(farthest, (nearest / dbu, name))
    print(f"farthest logic register from a group centre: {farthest[1]} at {farthest[0]:.2f} um")

    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
