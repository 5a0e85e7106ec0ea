#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shlex
import subprocess
import sys

# CELL MODELS
# Cells are modelled from their Liberty functions, with flops as nonblocking registers, so that
# a zero-delay simulation of a netlist with a clock tree has no races between clock buffers and
# flops. The clock gate is a latch on the low phase, as its state table says.


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ValueError("unbalanced Liberty group")


def parse_cell(body):
    cell = {"pins": {}, "ff": None, "gate": "clock_gating_integrated_cell" in body}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        cell["pins"][match.group(1)] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
        }
    ff = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
    if ff:
        ff_body = group_body(body, ff.end() - 1)
        fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", ff_body))
        cell["ff"] = {"state": ff.group(1), "inverse": ff.group(2), **fields}
    return cell


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def cell_model(name, cell):
    pins = cell["pins"]
    ports = [pin for pin, info in pins.items() if info["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")
    if cell["gate"]:
        lines += [
            "  reg enabled;",
            "  always @(*) if (!CLK) enabled = ENA | SE;",
            "  assign GCLK = CLK & enabled;",
        ]
    elif cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["state"], ff["inverse"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  wire clock = {expression(ff['clocked_on'])};"]
        events = ["posedge clock"]
        branches = []
        if "clear" in ff:
            lines.append(f"  wire clear = {expression(ff['clear'])};")
            events.append("posedge clear")
            branches.append(f"if (clear) {state} <= 1'b0;")
        if "preset" in ff:
            lines.append(f"  wire preset = {expression(ff['preset'])};")
            events.append("posedge preset")
            branches.append(f"if (preset) {state} <= 1'b1;")
        branches.append(f"{state} <= {expression(ff['next_state'])};")
        lines.append(f"  always @({' or '.join(events)}) {' else '.join(branches)}")
        # Releasing one of two asserted asynchronous pins hands the state to the other.
        if "clear" in ff and "preset" in ff:
            lines.append(f"  always @(negedge clear) if (preset) {state} <= 1'b1;")
            lines.append(f"  always @(negedge preset) if (clear) {state} <= 1'b0;")
        for pin in ports:
            if pins[pin]["direction"] == "output":
                lines.append(f"  assign {pin} = {expression(pins[pin]['function'])};")
    else:
        for pin in ports:
            if pins[pin]["direction"] == "output" and pins[pin]["function"]:
                lines.append(f"  assign {pin} = {expression(pins[pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(netlist, libs, macro_models, path):
    masters, _ = netlist_masters(netlist, "tabora_rcb")
    macros = {os.path.splitext(os.path.basename(model))[0] for model in macro_models}
    cells = liberty_cells(libs, masters - macros)
    # Taps, fillers and decaps have no Liberty function and no signal pins.
    physical = {name for name in masters - macros - set(cells) if re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    missing = sorted(masters - macros - set(cells) - physical)
    if missing:
        sys.exit(f"no Liberty for {', '.join(missing[:5])}")
    with open(path, "w") as handle:
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]) + "\n\n")
        for name in sorted(physical):
            handle.write(f"module {name};\nendmodule\n\n")
    return len(cells)


# NETLIST AND CHAINS


def netlist_masters(path, top):
    masters = set()
    ports = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters.add(match.group(1))
    header = re.search(r"module\s+" + re.escape(top) + r"\b(.*?)endmodule", text, re.S).group(1)
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", header, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return masters, ports


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
            elif words and chains:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
    return chains


# SPARE FLOPS
# Spares are found by name. A spare flop whose inputs are all on its own group's tie nets is
# unused, and no chain may hold it.


def spare_flops(netlist, libs):
    with open(netlist) as handle:
        text = handle.read()
    flops = {}
    for master, name, pins in re.findall(r"^\s*(SDF\w+)\s+(spare_\w+)\s*\((.*?)\);", text, re.M | re.S):
        flops[name] = (master, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)})
    cells = liberty_cells(libs, {master for master, _ in flops.values()})
    unused = set()
    for name, (master, connections) in flops.items():
        group = re.match(r"spare_(\d+)_", name).group(1)
        inputs = [pin for pin, info in cells[master]["pins"].items() if info["direction"] == "input"]
        if all(re.fullmatch(rf"spare_{group}_tielo_\d+_net", connections.get(pin, "")) for pin in inputs):
            unused.add(name)
    return set(flops), unused


# TESTBENCH
# Each chain shifts a random pattern for its length plus some margin. Every flop passes on the
# complement of what it holds, so a chain of odd length returns the pattern inverted.


def testbench(ports, chains, seed, margin):
    rng = random.Random(seed)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + margin
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines.append("  tabora_rcb dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{len(chains) - 1}];")
    lines.append("  integer cycle, errors, chain;")
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk", "cfg_clk"):
            lines.append(f"    {name} = '0;")
    lines += ["    rst_n = 1'b1;", "    cfg_rst_n = 1'b1;", "    scan_en = 1'b1;", "    clk = 1'b0;", "    cfg_clk = 1'b0;", "    errors = 0;"]
    for chain in chains:
        bits = "".join(rng.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{chain['index']}] = {cycles}'b{bits};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain in chains:
        lines.append(f"      scan_in[{chain['index']}] = pattern[{chain['index']}][cycle];")
    lines += ["      #5 clk = 1'b1; cfg_clk = 1'b1;", "      #5 clk = 1'b0; cfg_clk = 1'b0;"]
    for chain in chains:
        index, length = chain["index"], chain["length"]
        parity = length % 2
        lines.append(f"      if (cycle + 1 >= {length} && scan_out[{index}] !== (pattern[{index}][cycle + 1 - {length}] ^ 1'b{parity})) begin")
        lines.append(f"        if (errors < 20) $display(\"chain {index} cycle %0d: scan_out %b, expected %b\", cycle, scan_out[{index}], pattern[{index}][cycle + 1 - {length}] ^ 1'b{parity});")
        lines.append("        errors = errors + 1;")
        lines.append("      end")
    lines.append("    end")
    for chain in chains:
        lines.append(f"    $display(\"chain {chain['index']} ({chain['clock']}): {chain['length']} flops, {cycles} shifts\");")
    lines += [
        "    if (errors == 0) $display(\"scan shift passed\");",
        "    else $error(\"scan shift failed with %0d mismatches\", errors);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines)


def break_chain(netlist, output, chain_file, index):
    # The demo cuts the scan input of the tenth flop of a chain and ties it to scan_en.
    flop = None
    with open(chain_file) as handle:
        current = None
        position = 0
        for line in handle:
            words = line.split()
            if words[0] == "chain":
                current = int(words[1])
                position = 0
            elif current == index:
                position += 1
                if position == 10:
                    flop = words[0]
                    break
    with open(netlist) as handle:
        text = handle.read()
    flop = flop.replace("\\", "")
    escaped = "\\" + flop if not re.match(r"^\w+$", flop) else flop
    start = text.index(f" {escaped} ")
    end = text.index(");", start)
    cell = re.sub(r"\.SI\([^)]*\)", ".SI(scan_en)", text[start:end])
    with open(output, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    return flop


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain listing written at stitching")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the cells")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--break-chain", type=int, default=None)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlist = args.netlist
    if args.break_chain is not None:
        netlist = os.path.join(args.work, "broken.v")
        flop = break_chain(args.netlist, netlist, args.chains, args.break_chain)
        print(f"chain {args.break_chain} cut at {flop}")

    _, ports = netlist_masters(netlist, "tabora_rcb")
    models = os.path.join(args.work, "cells.v")
    write_cell_models(netlist, args.libs, args.models, models)

    chains = read_chains(args.chains)
    chained = {flop for chain in chains for flop in chain["flops"]}
    spares, unused = spare_flops(netlist, args.libs)
    print(f"chained flops {len(chained)}, spare flops apart {len(spares)} ({len(unused)} unused)")
    in_chains = sorted(unused & chained)
    for flop in in_chains:
        print(f"FAIL unused spare flop {flop} is in a scan chain")
    if in_chains:
        print("scan shift FAILED")
        return 1

    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(ports, chains, args.seed, args.margin) + "\n")
    files = os.path.abspath(os.path.join(args.work, "files.f"))
    with open(files, "w") as handle:
        for path in [models, *args.models, netlist, bench]:
            handle.write(os.path.abspath(path) + "\n")

    command = args.simulator.format(top="scan_shift_tb", files=files)
    print(f"simulating {len(chains)} chains of {netlist}")
    run = subprocess.run(shlex.split(command), cwd=args.work, capture_output=True, text=True)
    output = run.stdout + run.stderr
    with open(os.path.join(args.work, "simulation.log"), "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if re.search(r"chain \d|scan shift|mismatch", line):
            print(line)
    passed = run.returncode == 0 and "scan shift passed" in output
    print("scan shift " + ("passed" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
