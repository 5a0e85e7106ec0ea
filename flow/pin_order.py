import re
import sys

# EDGE ORDER
# Each edge lists its interfaces from west to east, or from south to north on the west edge.
# A bus is split where a lane ends, so that each lane's bits face its own wing.
NORTH = [
    ("s_axis_tdata", 0, 31),
    ("s_axis_tvalid",), ("s_axis_tready",), ("s_axis_tlast",),
    ("s_axis_tuser", 0, 31),
    ("s_axis_tdata", 32, 63),
]
SOUTH = [
    ("m_axis_tdata", 0, 63),
    ("m_axis_tvalid",), ("m_axis_tready",), ("m_axis_tlast",),
    ("m_axis_tuser", 0, 31),
    ("m_axis_tdata", 64, 127),
]
WEST = [
    ("scan_out", 0, 7), ("scan_in", 0, 7), ("scan_en",),
    ("rst_n",), ("clk",), ("cfg_clk",), ("cfg_rst_n",),
    ("cfg_req",), ("cfg_we",), ("cfg_ack",),
    ("cfg_addr", 0, 11), ("cfg_wdata", 0, 31), ("cfg_rdata", 0, 31),
]


def expand(entries, ports):
    names = []
    for entry in entries:
        if len(entry) == 1:
            names.append(entry[0])
        else:
            base, low, high = entry
            names.extend(f"{base}[{bit}]" for bit in range(low, high + 1))
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"pin_order: ports not in the design: {' '.join(missing[:8])}")
    return names


def main():
    ports_file, output_file, north, south, west = sys.argv[1:6]
    with open(ports_file) as handle:
        ports = {line.split()[0] for line in handle if line.strip()}
    edges = [("top", north, NORTH), ("bottom", south, SOUTH), ("left", west, WEST)]
    placed = set()
    with open(output_file, "w") as out:
        for edge, span, entries in edges:
            names = expand(entries, ports)
            placed.update(names)
            pins = " ".join("{" + name + "}" for name in names)
            out.write(f"set_io_pin_constraint -region {edge}:{span} -group -order -pin_names [list {pins}]\n")
    unplaced = sorted(ports - placed, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if unplaced:
        sys.exit(f"pin_order: ports without an edge: {' '.join(unplaced[:8])}")


if __name__ == "__main__":
    main()
