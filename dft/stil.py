#!/usr/bin/env python3
import argparse
import re
import sys

PERIOD_NS = 10
FORCE_NS = 0
STROBE_NS = 4
CLOCK_RISE_NS = 5
CLOCK_FALL_NS = 9
FLUSH = "0011"
INSTANCES = 4
CONTROL_PORTS = ("rst_n", "cfg_rst_n")
SCAN_ENABLE = "scan_en"
PORT_NAME = re.compile(r"[A-Za-z_]\w*(\[\d+\])?$")


class FormatError(Exception):
    pass


# INPUT FILES


def records(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words and not words[0].startswith("#"):
                yield number, words


def read_chains(path):
    chains = {}
    for number, words in records(path):
        where = f"{path}:{number}"
        if words[0] == "chain" and len(words) == 6:
            index = int(words[1])
            if index in chains:
                raise FormatError(f"{where}: chain {index} twice")
            chains[index] = {"index": index, "clock": words[2], "length": int(words[3]),
                             "scan_in": words[4], "scan_out": words[5], "cells": []}
        elif words[0] == "cell" and len(words) == 7:
            chain = chains.get(int(words[1]))
            if chain is None or int(words[2]) != len(chain["cells"]):
                raise FormatError(f"{where}: cell out of order")
            load, unload = int(words[5]), int(words[6])
            if load not in (0, 1) or unload not in (0, 1):
                raise FormatError(f"{where}: inversion is not 0 or 1")
            chain["cells"].append({"instance": words[3], "state": words[4], "load": load, "unload": unload})
        else:
            raise FormatError(f"{where}: cannot read '{' '.join(words)}'")
    if not chains:
        raise FormatError(f"{path}: no chains")
    for chain in chains.values():
        if len(chain["cells"]) != chain["length"]:
            raise FormatError(f"{path}: chain {chain['index']} lists {len(chain['cells'])} of {chain['length']} cells")

        # Every cell sees the same inversion from scan_in to scan_out, or the table is inconsistent.
        through = {cell["load"] ^ cell["unload"] for cell in chain["cells"]}
        if len(through) != 1:
            raise FormatError(f"{path}: chain {chain['index']} inversions disagree between cells")
    return [chains[index] for index in sorted(chains)]


def read_patterns(path):
    result = {"mode": None, "sources": [], "observes": [], "patterns": []}
    declared = {}
    for number, words in records(path):
        where = f"{path}:{number}"
        key = words[0]
        if key == "mode" and len(words) == 2:
            result["mode"] = words[1]
        elif key in ("sources", "observes") and len(words) == 2:
            declared[key] = int(words[1])
        elif key in ("source", "observe") and len(words) == 5:
            table = result[key + "s"]
            if int(words[1]) != len(table):
                raise FormatError(f"{where}: {key} {words[1]} out of order")
            table.append({"net": words[2], "kind": words[3], "label": words[4]})
        elif key == "pattern" and len(words) == 3:
            if int(words[1]) != len(result["patterns"]) or words[2] not in ("clk", "cfg_clk"):
                raise FormatError(f"{where}: bad pattern line")
            result["patterns"].append({"domain": words[2], "load": None, "expect": None})
        elif key in ("load", "expect") and len(words) == 2 and result["patterns"]:
            pattern = result["patterns"][-1]
            if pattern[key] is not None:
                raise FormatError(f"{where}: second {key} line")
            pattern[key] = words[1]
        else:
            raise FormatError(f"{where}: cannot read '{' '.join(words)[:80]}'")
    if result["mode"] not in ("internal", "ports"):
        raise FormatError(f"{path}: mode is {result['mode']}")
    for key in ("sources", "observes"):
        if declared.get(key) != len(result[key]):
            raise FormatError(f"{path}: {key} {declared.get(key)} declared, {len(result[key])} listed")
    for number, pattern in enumerate(result["patterns"]):
        if pattern["load"] is None or len(pattern["load"]) != len(result["sources"]) or set(pattern["load"]) - set("01X"):
            raise FormatError(f"{path}: pattern {number} load is missing or malformed")
        if pattern["expect"] is None or len(pattern["expect"]) != len(result["observes"]) or set(pattern["expect"]) - set("01X"):
            raise FormatError(f"{path}: pattern {number} expect is missing or malformed")
    return result


# PORTS AND CELLS


def port_order(name):
    match = re.match(r"(\w+)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or -1)


class TestProgram:
    def __init__(self, chains, patterns):
        self.chains = chains
        self.patterns = patterns
        self.longest = max(chain["length"] for chain in chains)
        self.clocks = sorted({chain["clock"] for chain in chains})
        self.scan_in = [chain["scan_in"] for chain in chains]
        self.scan_out = [chain["scan_out"] for chain in chains]

        # State sources and capture observes meet the chain cells by instance name.
        by_instance = {}
        for chain in chains:
            for position, cell in enumerate(chain["cells"]):
                if cell["instance"] in by_instance:
                    raise FormatError(f"{cell['instance']} is in two chains")
                by_instance[cell["instance"]] = (chain["index"], position)
        self.load_cell = {}
        self.capture_cell = {}
        self.held = {}
        self.output_observe = {}
        self.control_source = {}
        seen_cells = set()
        for number, source in enumerate(patterns["sources"]):
            kind, label = source["kind"], source["label"]
            if kind == "state":
                instance = label.rsplit("/", 1)[0]
                if instance not in by_instance:
                    raise FormatError(f"state source {label} is in no chain")
                chain_index, position = by_instance[instance]
                cell = self.chain(chain_index)["cells"][position]
                if cell["state"] != source["net"]:
                    raise FormatError(f"state source {label} is net {source['net']}, the chain table says {cell['state']}")
                self.load_cell[number] = (chain_index, position)
                seen_cells.add(instance)
            elif kind == "control" and label == "capture_clk":
                self.capture_control = number
            elif kind == "control" or (kind in ("input", "const0", "const1") and PORT_NAME.match(label)):
                self.held[label] = number
                if kind == "control":
                    self.control_source[label] = number
            elif kind not in ("macro", "unknown", "const0", "const1", "input"):
                raise FormatError(f"source {number} has kind {kind}")
        missing = set(by_instance) - seen_cells
        if missing:
            raise FormatError(f"{len(missing)} chain cells have no state source, e.g. {sorted(missing)[0]}")
        if not hasattr(self, "capture_control"):
            raise FormatError("no capture_clk control source")
        for number, observe in enumerate(patterns["observes"]):
            if observe["kind"] == "capture":
                if observe["label"] not in by_instance:
                    raise FormatError(f"capture observe {observe['label']} is in no chain")
                self.capture_cell[number] = by_instance[observe["label"]]
            elif observe["kind"] == "output":
                self.output_observe[observe["label"]] = number
            elif observe["kind"] != "macro":
                raise FormatError(f"observe {number} has kind {observe['kind']}")
        if len(self.capture_cell) != len(by_instance):
            raise FormatError(f"{len(self.capture_cell)} capture observes for {len(by_instance)} chain cells")
        for port in (SCAN_ENABLE, *CONTROL_PORTS):
            if port not in self.held:
                raise FormatError(f"no source for port {port}")

        scan_ports = set(self.scan_in) | set(self.scan_out)
        self.inputs = sorted(set(self.clocks) | set(self.scan_in) | set(self.held), key=port_order)
        self.outputs = sorted(set(self.scan_out) | set(self.output_observe), key=port_order)
        self.other_outputs = [port for port in self.outputs if port not in scan_ports]
        if set(self.clocks) & set(self.held):
            raise FormatError("a clock is also a held source")
        self.slots()

    def slots(self):
        self.load_slots = []
        for number, (chain_index, position) in sorted(self.load_cell.items()):
            cell = self.chain(chain_index)["cells"][position]
            self.load_slots.append((number, chain_index, self.longest - 1 - position, cell["load"]))
        self.unload_slots = []
        for number, (chain_index, position) in sorted(self.capture_cell.items()):
            chain = self.chain(chain_index)
            self.unload_slots.append((number, chain_index, chain["length"] - 1 - position, chain["cells"][position]["unload"]))

    def chain(self, index):
        return next(chain for chain in self.chains if chain["index"] == index)

    # SCAN DATA
    # Strings run in shift order. A load ends with the cell next to scan_in, so a short chain's
    # padding goes first; an unload starts with the cell next to scan_out, so its padding goes last.

    def load_strings(self, pattern):
        bits = {chain["index"]: ["N"] * self.longest for chain in self.chains}
        load = pattern["load"]
        for number, chain_index, slot, inversion in self.load_slots:
            value = load[number]
            if value == "X":
                raise FormatError(f"state source {number} is X in a load")
            bits[chain_index][slot] = str(int(value) ^ inversion)
        return {index: "".join(row) for index, row in bits.items()}

    def unload_strings(self, pattern):
        bits = {chain["index"]: ["X"] * self.longest for chain in self.chains}
        expect = pattern["expect"]
        for number, chain_index, slot, inversion in self.unload_slots:
            value = expect[number]
            if value != "X":
                bits[chain_index][slot] = str(int(value) ^ inversion)
        return {index: "".join(row) for index, row in bits.items()}

    def flush_strings(self):
        loads, unloads = {}, {}
        for chain in self.chains:
            load = (FLUSH * (self.longest // len(FLUSH) + 1))[:self.longest]
            unload = ["X"] * self.longest
            for position, cell in enumerate(chain["cells"]):
                applied = int(load[self.longest - 1 - position])
                unload[chain["length"] - 1 - position] = str(applied ^ cell["load"] ^ cell["unload"])
            loads[chain["index"]] = load
            unloads[chain["index"]] = "".join(unload)
        return loads, unloads

    def resets(self, pattern):
        values = {}
        for port in CONTROL_PORTS:
            value = pattern["load"][self.control_source[port]]
            if value not in "01":
                raise FormatError(f"control {port} is {value}")
            values[port] = value
        return values

    def capture_forces(self, pattern):
        line = []
        for port in self.inputs:
            if port in self.clocks:
                line.append("0")
            elif port in self.held:
                value = pattern["load"][self.held[port]]
                line.append("N" if value == "X" else value)
            else:
                line.append("N")
        return "".join(line)

    def capture_measures(self, pattern):
        line = []
        for port in self.outputs:
            number = self.output_observe.get(port)
            value = "X" if number is None or self.patterns["mode"] != "ports" else pattern["expect"][number]
            line.append(value)
        return "".join(line)


# STIL TEXT


def quoted(name):
    return '"' + name + '"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def scan_block(program, strings, kind):
    ports = program.scan_in if kind == "in" else program.scan_out
    return [f"    {quoted(port)} = {strings[chain['index']]};" for port, chain in zip(ports, program.chains)]


def write_stil(program, path):
    inputs, outputs = program.inputs, program.outputs
    lines = ["STIL 1.0;", "", "Header {", '   Title "tabora_rcb stuck-at patterns";', "}", "", "Signals {"]
    for port in inputs:
        extra = " { ScanIn; }" if port in program.scan_in else ";"
        lines.append(f"   {quoted(port)} In{extra}")
    for port in outputs:
        extra = " { ScanOut; }" if port in program.scan_out else ";"
        lines.append(f"   {quoted(port)} Out{extra}")
    lines += ["}", "", "SignalGroups {",
              f"   \"_pi\" = {group(inputs)};",
              f"   \"_po\" = {group(outputs)};",
              f"   \"_si\" = {group(program.scan_in)} {{ ScanIn; }}",
              f"   \"_so\" = {group(program.scan_out)} {{ ScanOut; }}",
              "}", ""]

    # TIMING
    plain = [port for port in inputs if port not in program.clocks]
    lines += ["Timing {", '   WaveformTable "_default_WFT_" {', f"      Period '{PERIOD_NS}ns';", "      Waveforms {"]
    lines.append(f"         {group(plain)} {{ 01N {{ '{FORCE_NS}ns' D/U/N; }} }}")
    for clock in program.clocks:
        lines.append(f"         {quoted(clock)} {{ 0 {{ '{FORCE_NS}ns' D; }} "
                     f"P {{ '{FORCE_NS}ns' D; '{CLOCK_RISE_NS}ns' U; '{CLOCK_FALL_NS}ns' D; }} }}")
    lines.append(f"         \"_po\" {{ 01X {{ '{FORCE_NS}ns' X; '{STROBE_NS}ns' L/H/X; }} }}")
    lines += ["      }", "   }", "}", ""]

    # SCAN STRUCTURES
    lines.append("ScanStructures {")
    for chain in program.chains:
        cells = []
        previous = 0
        for cell in chain["cells"]:
            cells.append(("! " if cell["load"] != previous else "") + quoted(cell["instance"]))
            previous = cell["load"]
        last = chain["cells"][-1]
        inversion = last["load"] ^ last["unload"]
        if last["unload"]:
            cells.append("!")
        lines += [f"   ScanChain \"chain{chain['index']}\" {{",
                  f"      ScanLength {chain['length']};",
                  f"      ScanIn {quoted(chain['scan_in'])};",
                  f"      ScanOut {quoted(chain['scan_out'])};",
                  f"      ScanInversion {inversion};",
                  "      ScanCells " + " ".join(cells) + ";",
                  f"      ScanMasterClock {quoted(chain['clock'])};",
                  "   }"]
    lines += ["}", ""]

    # PROCEDURES
    clocks_off = " ".join(f"{quoted(clock)} = 0;" for clock in program.clocks)
    clocks_pulse = " ".join(f"{quoted(clock)} = P;" for clock in program.clocks)
    resets = " ".join(f"{quoted(port)} = #;" for port in CONTROL_PORTS)
    hashes = "#" * len(program.chains)
    lines += ["Procedures {", '   "load_unload" {', '      W "_default_WFT_";',
              f"      \"shift_setup\": V {{ {clocks_off} {quoted(SCAN_ENABLE)} = 1; {resets} \"_so\" = {'X' * len(program.chains)}; }}",
              f"      Shift {{ V {{ \"_si\" = {hashes}; \"_so\" = {hashes}; {clocks_pulse} }} }}",
              "   }"]
    for clock in program.clocks:
        others = " ".join(f"{quoted(other)} = 0;" for other in program.clocks if other != clock)
        lines += [f"   \"capture_{clock}\" {{", '      W "_default_WFT_";',
                  f"      \"force\": V {{ \"_pi\" = \\r{len(inputs)} #; \"_po\" = \\r{len(outputs)} #; }}",
                  f"      \"pulse\": V {{ {quoted(clock)} = P; {others} }}",
                  f"      \"hold\": V {{ {quoted(clock)} = 0; }}",
                  "   }"]
    lines += ["}", ""]

    setup = []
    for port in inputs:
        if port in program.clocks:
            setup.append("0")
        elif port == SCAN_ENABLE:
            setup.append("1")
        elif port in CONTROL_PORTS:
            setup.append("1")
        else:
            setup.append("N")
    lines += ["MacroDefs {", '   "test_setup" {', '      W "_default_WFT_";',
              f"      V {{ \"_pi\" = {''.join(setup)}; \"_po\" = {'X' * len(outputs)}; }}",
              "   }", "}", "",
              'PatternBurst "_burst_" {', '   PatList { "_pattern_"; }', "}", "",
              "PatternExec {", '   PatternBurst "_burst_";', "}", "",
              'Pattern "_pattern_" {', '   W "_default_WFT_";', '   "test_setup": Macro "test_setup";']

    # PATTERNS
    flush_load, flush_unload = program.flush_strings()
    # The chain test holds the resets inactive. A held reset enables clock gates through their
    # functional enables, which hides a clock gate's test enable stuck at 0.
    lines.append('   Ann {* chain test *}')
    lines.append('   "chain_test": Call "load_unload" {')
    lines += [f"    {quoted(port)} = 1;" for port in CONTROL_PORTS]
    lines += scan_block(program, flush_load, "in")
    lines.append("   }")
    unload = flush_unload
    resets_held = {port: "1" for port in CONTROL_PORTS}
    for number, pattern in enumerate(program.patterns["patterns"]):
        if pattern["load"][program.capture_control] != ("1" if pattern["domain"] == "clk" else "0"):
            raise FormatError(f"pattern {number}: capture_clk disagrees with domain {pattern['domain']}")
        resets_held = program.resets(pattern)
        lines.append(f'   "pattern {number}": Call "load_unload" {{')
        lines += [f"    {quoted(port)} = {value};" for port, value in resets_held.items()]
        lines += scan_block(program, unload, "out")
        lines += scan_block(program, program.load_strings(pattern), "in")
        lines.append("   }")
        lines.append(f'   Call "capture_{pattern["domain"]}" {{')
        lines.append(f"    \"_pi\" = {program.capture_forces(pattern)};")
        lines.append(f"    \"_po\" = {program.capture_measures(pattern)};")
        lines.append("   }")
        unload = program.unload_strings(pattern)
    lines.append('   "end": Call "load_unload" {')
    lines += [f"    {quoted(port)} = {value};" for port, value in resets_held.items()]
    lines += scan_block(program, unload, "out")
    lines += scan_block(program, {chain["index"]: "N" * program.longest for chain in program.chains}, "in")
    lines += ["   }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# SUMMARY


def summary(program):
    patterns = program.patterns["patterns"]
    by_domain = {clock: sum(1 for pattern in patterns if pattern["domain"] == clock) for clock in program.clocks}
    load_unload = 1 + program.longest
    loads = len(patterns) + 2
    cycles = 1 + loads * load_unload + 3 * len(patterns)
    shifts = loads * program.longest
    seconds = cycles * PERIOD_NS * 1e-9
    lines = [f"patterns {len(patterns)} ({', '.join(f'{clock} {count}' for clock, count in by_domain.items())}) and the chain test",
             f"chains {len(program.chains)}, longest {program.longest} flops",
             f"load_unload {loads} times: the chain test's load, {len(patterns)} loads that each overlap the unload before, "
             f"and a last unload; capture {len(patterns)} times",
             f"shift cycles {shifts}, test cycles {cycles}",
             f"test time at {1000 // PERIOD_NS} MHz: {seconds * 1e3:.3f} ms for one instance",
             f"four instances in parallel (own scan ports, shared clocks and scan_en): {cycles} cycles, {seconds * 1e3:.3f} ms",
             f"four instances in turn (shared scan ports): {INSTANCES} x {cycles} = {INSTANCES * cycles} cycles, "
             f"{INSTANCES * seconds * 1e3:.3f} ms"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write scan patterns as STIL")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        program = TestProgram(read_chains(args.chains), read_patterns(args.patterns))
        write_stil(program, args.out)
    except (FormatError, ValueError) as error:
        print(f"stil: {error}", file=sys.stderr)
        return 1
    print(summary(program))
    return 0


if __name__ == "__main__":
    sys.exit(main())
