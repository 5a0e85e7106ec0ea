#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import hashlib
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_by_layer import Layout, ParseError, plain

ROTATED = {"E", "W", "FE", "FW"}
# Margin of a window's cut shapes beyond its own box. The window files hold every shape that
# reaches about 0.6 um into the window, whole.
WINDOW_MARGIN = 1.0


class InputError(Exception):
    pass


def read_names(path):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                names.append(words[0])
    return names


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                    macro = None
    return sizes


def read_layer_map(path):
    """GDS layer and datatype of each named layer in the technology file's layer map."""
    with open(path) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF RUNS
def find_drc_folder(folder):
    for candidate in [os.path.join(folder, "drc")] + sorted(glob.glob(os.path.join(folder, "*", "drc"))):
        if glob.glob(os.path.join(candidate, "window*.gds")):
            return candidate
    raise InputError(f"{folder} holds no DRC window files (window*.gds under drc/)")


def check_run(drc_folder, layout_digest, total):
    """Windows that the run's deck read, after its report shows that it read this layout."""
    report_path = os.path.join(os.path.dirname(drc_folder), "report.json")
    if not os.path.exists(report_path):
        raise InputError(f"{report_path} is missing, so the run cannot be told apart from a broken one")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if not drc or drc.get("status") not in ("pass", "fail"):
        raise InputError(f"{report_path}: the drc check did not run to a verdict")
    layouts = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
    if not layouts:
        raise InputError(f"{report_path} names no DEF among its inputs")
    if layout_digest not in layouts.values():
        raise InputError(f"{report_path}: the run read another layout ({', '.join(layouts)} with other digests)")

    windows = sorted(glob.glob(os.path.join(drc_folder, "window*.gds")),
                     key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    for path in windows:
        if not os.path.exists(path[:-len(".gds")] + ".lyrdb"):
            raise InputError(f"{path} has no marker database, so the deck did not finish it")
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match and (int(match.group(1)), int(match.group(2))) != (len(windows), total):
            raise InputError(f"{report_path}: '{note}', but {len(windows)} window files and {total} windows here")
    return windows


def window_extent(path, cut_layers, die_layer):
    """Bounding boxes in um of a window file's cut shapes and of its die area shape."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    cuts = db.Region()
    die = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in cut_layers:
            cuts += db.Region(top.begin_shapes_rec(index))
        elif key == die_layer:
            die = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    if cuts.is_empty():
        return path, None, None
    box = cuts.bbox().to_dtype(layout.dbu)
    die_box = (die.left, die.bottom, die.right, die.top) if die else None
    return path, (box.left, box.bottom, box.right, box.top), die_box


# WINDOW GRID
class Grid:
    """The die cut into equal windows of at most the window size, as the sign-off's DRC cuts it."""

    def __init__(self, die, units, size):
        self.x0, self.y0 = die[0] / units, die[1] / units
        self.width = (die[2] - die[0]) / units
        self.height = (die[3] - die[1]) / units
        self.columns = math.ceil(self.width / size - 1e-9)
        self.rows = math.ceil(self.height / size - 1e-9)
        self.pitch_x = self.width / self.columns
        self.pitch_y = self.height / self.rows
        self.units = units

    @property
    def total(self):
        return self.columns * self.rows

    def box(self, window):
        column, row = window
        return (self.x0 + column * self.pitch_x, self.y0 + row * self.pitch_y,
                self.x0 + (column + 1) * self.pitch_x, self.y0 + (row + 1) * self.pitch_y)

    def touched(self, box):
        """Windows that a box in um touches, edges included."""
        x0, y0, x1, y1 = box
        first_column = max(math.ceil((x0 - self.x0) / self.pitch_x) - 1, 0)
        last_column = min(math.floor((x1 - self.x0) / self.pitch_x), self.columns - 1)
        first_row = max(math.ceil((y0 - self.y0) / self.pitch_y) - 1, 0)
        last_row = min(math.floor((y1 - self.y0) / self.pitch_y), self.rows - 1)
        return {(column, row) for column in range(first_column, last_column + 1) for row in range(first_row, last_row + 1)}

    def place(self, path, cuts):
        """The window that a file's cut shapes centre on, checked against that window's box."""
        column = math.floor(((cuts[0] + cuts[2]) / 2 - self.x0) / self.pitch_x)
        row = math.floor(((cuts[1] + cuts[3]) / 2 - self.y0) / self.pitch_y)
        if not (0 <= column < self.columns and 0 <= row < self.rows):
            raise InputError(f"{path}: its shapes centre outside the die")
        box = self.box((column, row))
        beyond = max(box[0] - cuts[0], box[1] - cuts[1], cuts[2] - box[2], cuts[3] - box[3])
        if beyond > WINDOW_MARGIN:
            raise InputError(f"{path}: cut shapes reach {beyond:.3f} um beyond window x{column} y{row}, "
                             f"so the file is not one window of this grid")
        return column, row


def name_window(window):
    return f"x{window[0]} y{window[1]}"


# RECORD OF WINDOWS READ
# A record lists the windows that earlier runs read, so that later seeds can be counted against
# it after those runs' folders are gone. Its first line names the layout by digest and the grid;
# each further line is one window and the run that read it first: "x3 y5 seed12". Lines that
# begin with '#' are comments.
RECORD_HEAD = "drc windows read, layout SHA-256 {digest}, grid {columns} x {rows}"


def read_record(path, digest, grid):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    head = RECORD_HEAD.format(digest=digest, columns=grid.columns, rows=grid.rows)
    if not lines or lines[0] != head:
        raise InputError(f"{path}: its first line after the comments is not '{head}', so it records another layout or grid")
    record = {}
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"x(\d+) y(\d+) (\S+)", line)
        if not match:
            raise InputError(f"{path} line {number}: '{line}' is not 'xC yR RUN'")
        window = (int(match.group(1)), int(match.group(2)))
        if not (window[0] < grid.columns and window[1] < grid.rows):
            raise InputError(f"{path} line {number}: window {name_window(window)} is outside the grid")
        if window in record:
            raise InputError(f"{path} line {number}: window {name_window(window)} is listed twice")
        record[window] = match.group(3)
    return record


def write_record(path, digest, grid, first):
    with open(path, "w") as handle:
        handle.write("# Written by scripts/drc_windows.py --record (make drc-windows DRC_RECORD=...); not edited.\n")
        handle.write(RECORD_HEAD.format(digest=digest, columns=grid.columns, rows=grid.rows) + "\n")
        for window in sorted(first):
            handle.write(f"{name_window(window)} {first[window]}\n")


def main():
    parser = argparse.ArgumentParser(description="Which DRC windows of the sign-off runs cover the listed nets and cells")
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF that the runs read")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of the cells, for their sizes")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--nets", help="file of net names, one a line")
    parser.add_argument("--instances", help="file of instance names, the first word of each line")
    parser.add_argument("--window", type=float, default=10.0, help="largest window side, um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--earlier", help="record of the windows that earlier runs read; counted in the tally only")
    parser.add_argument("--record", help="write the record of the windows read, the earlier record's included")
    parser.add_argument("--tally", action="store_true",
                        help="count the windows read with no object listed, as for a new base layout")
    parser.add_argument("runs", nargs="+", help="--out folders of sign-off runs")
    args = parser.parse_args()

    try:
        nets = [plain(name) for name in read_names(args.nets)] if args.nets else []
        instances = [plain(name) for name in read_names(args.instances)] if args.instances else []
        if not nets and not instances and not args.tally:
            raise InputError("no net or instance is listed")
        if (nets or instances) and args.tally:
            raise InputError("--tally takes no listed net or instance")
        layer_map = read_layer_map(args.layer_map)
        # V0 is left out, because it lies inside the cells, which the window files hold whole.
        cut_layers = {value for name, value in layer_map.items() if re.fullmatch(r"V[1-9]", name)}
        if not cut_layers:
            raise InputError(f"{args.layer_map} maps no cut layer")
        sizes = read_sizes(args.cell_lef)
        drc_folders = [find_drc_folder(folder) for folder in args.runs]

        with concurrent.futures.ProcessPoolExecutor(max_workers=args.threads) as pool:
            parsed = pool.submit(Layout, args.layout, args.lef, frozenset(nets), frozenset(instances))
            digest = file_digest(args.layout)
            layout = parsed.result()
            if layout.die is None:
                raise InputError(f"{args.layout} has no DIEAREA")
            grid = Grid(layout.die, layout.units, args.window)
            runs = [(folder, check_run(folder, digest, grid.total)) for folder in drc_folders]
            paths = [path for _, windows in runs for path in windows]
            extents = dict((path, (cuts, die)) for path, cuts, die in
                           pool.map(window_extent, paths, [cut_layers] * len(paths),
                                    [layer_map.get("DIEAREA")] * len(paths), chunksize=4))
    except (InputError, ParseError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    # WINDOWS READ
    die_um = tuple(value / layout.units for value in layout.die)
    print(f"layout {args.layout}, SHA-256 {digest}")
    print(f"die {grid.width:.3f} x {grid.height:.3f} um, cut into windows of at most {args.window:g} um: "
          f"{grid.columns} columns ({grid.width:.3f} / {args.window:g}, rounded up) by {grid.rows} rows "
          f"({grid.height:.3f} / {args.window:g}, rounded up), {grid.total} windows of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")
    read = {}
    try:
        earlier = read_record(args.earlier, digest, grid) if args.earlier else {}
        first = dict(earlier)
        if args.earlier:
            print(f"  {args.earlier}: {len(earlier)} windows read by earlier runs")
        for given, (folder, windows) in zip(args.runs, runs):
            before = len(first)
            for path in windows:
                cuts, die = extents[path]
                if cuts is None:
                    raise InputError(f"{path} holds no cut shapes to place it by")
                if die and max(abs(a - b) for a, b in zip(die, die_um)) > 0.001:
                    raise InputError(f"{path}: its die area {die} is not the DEF's {die_um}")
                window = grid.place(path, cuts)
                read.setdefault(window, []).append(path)
                first.setdefault(window, os.path.basename(os.path.normpath(given)))
            print(f"  {folder}: {len(windows)} windows, {len(first) - before} not read before, {len(first)} so far")
    except (InputError, OSError) as error:
        print(f"ERROR {error}")
        return 2
    if args.earlier:
        print(f"windows read: {len(first)} of {grid.total}, {len(read)} of them by the runs given here")
    else:
        print(f"windows read: {len(read)} of {grid.total}")
    if args.record:
        write_record(args.record, digest, grid, first)
        print(f"record of the windows read: {args.record}")
    print()
    if args.tally:
        print(f"tally only, no object listed: {grid.total - len(first)} of {grid.total} windows never read")
        return 0

    # LISTED OBJECTS
    # A net counts as read when every window that its routing touches has been read: each wire
    # segment's centre line box, each via and each patch. A cell counts as read when every window
    # that its placed outline touches has been read.
    objects = []
    missing = []
    scale = layout.units
    for name in nets:
        boxes = layout.boxes.get(name)
        if boxes is None:
            missing.append(f"net {name} is not in the DEF")
        elif not boxes:
            missing.append(f"net {name} has no routing")
        else:
            touched = set()
            for box in boxes:
                touched |= grid.touched(tuple(value / scale for value in box))
            objects.append(("net", name, touched))
    for name in instances:
        if name not in layout.components:
            missing.append(f"instance {name} is not placed in the DEF")
            continue
        master, x, y, orientation = layout.components[name]
        if master not in sizes:
            missing.append(f"instance {name}: no LEF gives the size of {master}")
            continue
        width, height = sizes[master]
        if orientation in ROTATED:
            width, height = height, width
        box = (x / scale, y / scale, x / scale + width, y / scale + height)
        objects.append(("instance", name, grid.touched(box)))
    if missing:
        for line in missing:
            print(f"ERROR {line}")
        return 2

    holding = {}
    counts = {"read": 0, "partly read": 0, "never read": 0}
    print(f"  {'kind':9} {'name':52} {'windows':>7} {'read':>5}  state")
    for kind, name, touched in objects:
        done = touched & set(read)
        state = "read" if done == touched else "partly read" if done else "never read"
        counts[state] += 1
        unread = " ".join(name_window(window) for window in sorted(touched - done))
        print(f"  {kind:9} {name:52} {len(touched):7d} {len(done):5d}  {state}{'  unread: ' + unread if unread else ''}")
        for window in touched:
            holding.setdefault(window, []).append(name)
    print()
    print(f"listed objects: {len(objects)}, read {counts['read']}, partly read {counts['partly read']}, "
          f"never read {counts['never read']}")
    unread = sorted(window for window in holding if window not in read)
    print(f"windows holding a listed object: {len(holding)}, of them never read: {len(unread)}")
    for window in unread:
        box = grid.box(window)
        print(f"  {name_window(window):8} ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um: "
              f"{', '.join(sorted(holding[window]))}")
    if unread:
        print("FAIL some listed objects lie in windows that no run read")
        return 1
    print("every listed object lies in windows that were read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
