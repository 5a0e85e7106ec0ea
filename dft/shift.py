import collections

import numpy

import faultsim
from stil import FLUSH

# SCAN ENABLE STUCK INACTIVE
# A scan flop whose SE is stuck inactive loads its D pin in every shift cycle. The chain test
# sees it when, in one of the last shift cycles of its load, the flop takes a D value other than
# the chain data, and that bit then shifts through flops that shift normally into the cell it
# ends in. The proof evaluates D in the last four shift cycles of the flush with the chain data
# known, every cell from the first affected flop of a chain onwards unknown, and the resets
# held inactive as the chain test holds them. A fault that no cycle proves is left untestable.

CYCLES = len(FLUSH)


def read_chain_table(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "cells": []})
            elif words[0] == "cell":
                chain = next(c for c in chains if c["index"] == int(words[1]))
                if int(words[2]) != len(chain["cells"]):
                    raise ValueError("%s: cells of chain %s out of order" % (path, words[1]))
                chain["cells"].append({"instance": words[3], "state": int(words[4]),
                                       "load": int(words[5])})
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            raise ValueError("%s: chain %d lists %d of %d cells"
                             % (path, chain["index"], len(chain["cells"]), chain["length"]))
    return chains


class EnableProof:
    def __init__(self, model, simulator, chains):
        self.model = model
        self.simulator = simulator
        self.chains = chains
        self.longest = max(chain["length"] for chain in chains)
        self.flush = (FLUSH * (self.longest // len(FLUSH) + 1))[:self.longest]
        source_of = {net: index for index, (net, _, _) in enumerate(model.sources)}

        # chain cells and their capture gates
        capture_of = {}
        for index, (out, _, pin, inputs, _) in enumerate(model.gates):
            if pin == "capture":
                capture_of[inputs[-1]] = index
        self.cell_at = {}
        for chain in chains:
            for position, cell in enumerate(chain["cells"]):
                if cell["state"] not in capture_of or cell["state"] not in source_of:
                    raise ValueError("chain cell %s has no state source or capture gate"
                                     % cell["instance"])
                cell["gate"] = capture_of[cell["state"]]
                cell["source"] = source_of[cell["state"]]
                self.cell_at[cell["gate"]] = (chain, position)

        # scan enable tree: nets reached from the held scan_en source through one-input gates
        enable_source = [net for net, kind, label in model.sources if label == "scan_en"]
        if len(enable_source) != 1:
            raise ValueError("the model has no single scan_en source")
        loads = collections.defaultdict(list)
        for index, (_, _, _, inputs, _) in enumerate(model.gates):
            for position, net in enumerate(inputs):
                loads[net].append((index, position))
        self.loads = loads
        self.tree = set(enable_source)
        work = list(enable_source)
        while work:
            net = work.pop()
            for gate, _ in loads[net]:
                out, _, pin, inputs, _ = model.gates[gate]
                if len(inputs) == 1 and pin not in ("capture", "enable", "settle") and out not in self.tree:
                    self.tree.add(out)
                    work.append(out)

        # base states of the last shift cycles, one array a cycle
        base = numpy.frombuffer(b"".join({"const0": b"0", "const1": b"1", "control": b"1"}.get(kind, b"X")
                                         for _, kind, _ in model.sources), dtype=numpy.uint8).copy()
        self.bases = []
        for cycle in range(1, CYCLES + 1):
            state = base.copy()
            for chain in chains:
                for position, cell in enumerate(chain["cells"]):
                    applied = self.longest - 1 - position - cycle
                    state[cell["source"]] = ord("X") if applied < 0 else \
                        ord(str(int(self.flush[applied]) ^ cell["load"]))
            self.bases.append(state)
        self.suffix = {chain["index"]: numpy.array([cell["source"] for cell in chain["cells"]],
                                                   dtype=numpy.int64) for chain in chains}

    def affected(self, fault):
        """Chain cells whose scan enable the fault holds inactive, or None if it reaches a gate."""
        cells = set()
        if fault.net >= 0:
            if fault.net not in self.tree:
                return None
            work, seen = [fault.net], {fault.net}
            while work:
                net = work.pop()
                for gate, position in self.loads[net]:
                    out, _, pin, inputs, _ = self.model.gates[gate]
                    if pin == "capture" and gate in self.cell_at:
                        cells.add(gate)
                    elif pin == "enable":
                        return None
                    elif len(inputs) == 1 and out not in seen:
                        seen.add(out)
                        work.append(out)
        else:
            for gate, position in fault.branches:
                if self.model.gates[gate][2] != "capture" or gate not in self.cell_at \
                        or self.model.gates[gate][3][position] not in self.tree:
                    return None
                cells.add(gate)
        return cells or None

    def lanes(self, fault):
        cells = self.affected(fault)
        if cells is None:
            return []
        first = {}
        last = {}
        for gate in cells:
            chain, position = self.cell_at[gate]
            first[chain["index"]] = min(first.get(chain["index"], position), position)
            if position >= last.get(chain["index"], (-1, None))[0]:
                last[chain["index"]] = (position, gate)
        lanes = []
        for cycle in range(1, CYCLES + 1):
            state = self.bases[cycle - 1].copy()
            for index, position in first.items():
                state[self.suffix[index][position:]] = ord("X")
            for index, (position, gate) in sorted(last.items()):
                chain, _ = self.cell_at[gate]
                if position + cycle - 1 < chain["length"]:
                    lanes.append((state, gate, cycle))
        return lanes

    def prove(self, faults, fault_ids):
        """Returns the set of fault IDs that the chain test is shown to detect."""
        proven = set()
        block = []
        for number, fault_id in enumerate(fault_ids):
            block.extend((fault_id, state, gate, cycle) for state, gate, cycle in self.lanes(faults[fault_id]))
            if len(block) >= 4096 or number == len(fault_ids) - 1:
                self.check(block, proven)
                block = []
        return proven

    def check(self, block, proven):
        if not block:
            return
        patterns = [state.tobytes() for _, state, _, _ in block]
        nets = [self.model.gates[gate][3] for _, _, gate, _ in block]
        values = self.simulator.probe(patterns, nets)
        for (fault_id, _, gate, cycle), row in zip(block, values):
            if fault_id in proven:
                continue
            _, _, _, inputs, program = self.model.gates[gate]
            chain, position = self.cell_at[gate]
            operands = []
            for slot, net in enumerate(inputs):
                if net in self.tree:
                    operands.append(0)
                elif slot == len(inputs) - 3:
                    operands.append(1)
                elif slot == len(inputs) - 2:
                    operands.append(1 if chain["clock"] == "clk" else 0)
                elif slot == len(inputs) - 1:
                    operands.append(None)
                else:
                    operands.append({ord("0"): 0, ord("1"): 1}.get(row[slot]))
            taken = faultsim.evaluate(program, operands)
            if taken is None:
                continue
            end = position + cycle - 1
            expected = int(self.flush[self.longest - 1 - end]) ^ chain["cells"][position]["load"]
            if taken != expected:
                proven.add(fault_id)
