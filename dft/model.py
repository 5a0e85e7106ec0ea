#!/usr/bin/env python3
import argparse
import collections
import itertools
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from dft.liberty import LibertyError, evaluate, read_cells, remap, support  # noqa: E402
from dft.netlist import CONSTANT_NETS, NetlistError, read_netlist  # noqa: E402


class ModelError(Exception):
    pass


# Test procedure ports. The capture control is 1 when a pattern pulses the first clock.
CAPTURE_CLOCKS = ("clk", "cfg_clk")
CONTROL_PORTS = ("rst_n", "cfg_rst_n")
SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

CONSTANT_NAMES = {"1'b0": "CONST:0", "1'b1": "CONST:1"}

# Downstream of a clock or scan enable net
CHAIN, RESET, MACRO = 1, 2, 4
FLOP_ENABLE, GATE_ENABLE = 1, 2


def canonical(name):
    return name.replace("\\", "")


# CELL FUNCTIONS
# Everything the model needs to know about a cell is read from its Liberty functions: buffers,
# inverters, ties, the scan pins of a flop and its shift inversion, and which input values
# force an output.


class Kind:
    def __init__(self, cell):
        self.cell = cell
        self.role = None
        self.inverting = None
        self.constant = None
        self.clock_pin = None
        self.clock_inverted = False
        self.data_pins = []
        self.scan_choices = []
        self.output_inverted = {}
        self.forcing = []
        self.asynchronous = False


def flop_kind(kind, cell):
    ff = cell.ff
    inputs = cell.inputs
    clock_support = support(ff["clocked_on"])
    if len(clock_support) != 1:
        raise ModelError(f"cell {cell.name}: clocked_on is not a single pin")
    index = clock_support[0]
    rising = evaluate(ff["clocked_on"], {index: 1}) == 1 and evaluate(ff["clocked_on"], {index: 0}) == 0
    falling = evaluate(ff["clocked_on"], {index: 1}) == 0 and evaluate(ff["clocked_on"], {index: 0}) == 1
    if not (rising or falling):
        raise ModelError(f"cell {cell.name}: cannot read clocked_on")
    kind.clock_pin = inputs[index]
    kind.clock_inverted = falling
    kind.asynchronous = ff["clear"] is not None or ff["preset"] is not None

    order = []
    for token in ff["next_state"]:
        if token[0] == "a" and int(token[1:]) not in order:
            order.append(int(token[1:]))
    if index in order:
        raise ModelError(f"cell {cell.name}: next_state reads the clock pin")
    kind.data_pins = [inputs[i] for i in order]

    # Scan pins: one level of one pin makes next_state follow another pin alone
    found = []
    for enable, scan in itertools.permutations(order, 2):
        for level in (0, 1):
            follows = set()
            ignores = True
            for bits in itertools.product((0, 1), repeat=len(order)):
                values = dict(zip(order, bits))
                if values[enable] == level:
                    result = evaluate(ff["next_state"], values)
                    follows.add(result ^ values[scan])
                    if len(follows) > 1:
                        break
            if len(follows) != 1:
                continue
            for bits in itertools.product((0, 1), repeat=len(order)):
                values = dict(zip(order, bits))
                if values[enable] != level:
                    flipped = dict(values)
                    flipped[scan] ^= 1
                    if evaluate(ff["next_state"], values) != evaluate(ff["next_state"], flipped):
                        ignores = False
                        break
            if ignores:
                found.append((enable, scan, level, follows.pop()))
    # A mux is symmetric, so the connection to scan_en decides which choice is the shift
    kind.scan_choices = [(inputs[enable], inputs[scan], level, inverted) for enable, scan, level, inverted in found]

    state = len(inputs)
    for pin, program in cell.outputs.items():
        if program is None:
            raise ModelError(f"cell {cell.name}: output {pin} has no function")
        if any(token[0] == "a" and int(token[1:]) < state for token in program):
            raise ModelError(f"cell {cell.name}: output {pin} depends on inputs as well as the state")
        values = {}
        results = []
        for bit in (0, 1):
            values[state] = bit
            values[state + 1] = 1 - bit
            results.append(evaluate(program, values))
        if results == [0, 1]:
            kind.output_inverted[pin] = 0
        elif results == [1, 0]:
            kind.output_inverted[pin] = 1
        else:
            raise ModelError(f"cell {cell.name}: output {pin} is not the state or its inverse")


def combinational_kind(kind, cell):
    for pin, program in cell.outputs.items():
        if program is None:
            raise ModelError(f"cell {cell.name}: output {pin} has no function")
    inputs = cell.inputs
    if not inputs and len(cell.outputs) == 1:
        program = next(iter(cell.outputs.values()))
        kind.role = "tie"
        kind.constant = evaluate(program, {})
        if kind.constant is None:
            raise ModelError(f"cell {cell.name}: output without inputs is not constant")
        return
    if len(inputs) == 1 and len(cell.outputs) == 1:
        program = next(iter(cell.outputs.values()))
        results = [evaluate(program, {0: bit}) for bit in (0, 1)]
        if results == [0, 1]:
            kind.role, kind.inverting = "buffer", 0
        elif results == [1, 0]:
            kind.role, kind.inverting = "buffer", 1
    if kind.role is None:
        kind.role = "logic"

    # Input values that force an output, for inputs that feed no other output
    for index, pin in enumerate(inputs):
        users = [output for output, program in cell.outputs.items() if index in support(program)]
        if len(users) != 1:
            continue
        output = users[0]
        program = cell.outputs[output]
        for value in (0, 1):
            others = [i for i in support(program) if i != index]
            results = set()
            for bits in itertools.product((0, 1), repeat=len(others)):
                values = dict(zip(others, bits))
                values[index] = value
                results.add(evaluate(program, values))
            if len(results) == 1:
                kind.forcing.append((pin, value, output, results.pop()))


def classify_cell(cell):
    kind = Kind(cell)
    if cell.latch is not None:
        raise ModelError(f"cell {cell.name} is a latch, which the model does not support")
    if cell.clock_gate is not None:
        kind.role = "clock_gate"
        kind.clock_pin = cell.clock_gate["clock"]
        if not cell.clock_gate["test_pin"] or not cell.clock_gate["enable_pin"]:
            raise ModelError(f"clock gate {cell.name} lacks a marked enable or test pin")
    elif cell.ff is not None:
        kind.role = "flop"
        flop_kind(kind, cell)
    else:
        combinational_kind(kind, cell)
    return kind


# DESIGN


class Design:
    def __init__(self):
        self.net_index = {}
        self.net_names = []
        self.driver = []
        self.loads = []
        self.port_loads = []
        self.input_ports = []
        self.output_ports = []

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.driver.append(None)
            self.loads.append([])
            self.port_loads.append([])
        return index


class Builder:
    def __init__(self, args):
        self.args = args
        self.started = time.time()
        self.timings = []

    def lap(self, step):
        self.timings.append((step, time.time() - self.started))

    # READ
    def read(self):
        args = self.args
        modules, top = read_netlist(args.netlist, args.top)
        self.top = top
        self.module = modules[top]
        self.declared = {name: module for name, module in modules.items() if name != top}
        self.lap("netlist")
        used = {instance.cell for instance in self.module.instances}
        self.cells = read_cells(args.libs, used)
        self.lap("liberty")
        self.macros = set(args.macros)
        self.unused_macros = sorted(self.macros - used)
        self.kinds = {}

    def macro_pins(self, cell_name):
        """Bit-level pin directions and the bits of each pin or bus name of a macro."""
        if cell_name in self.cells:
            cell = self.cells[cell_name]
            directions = {pin: direction for pin, direction in cell.pins.items() if direction in ("input", "output")}
            groups = dict(cell.buses)
            for pin in directions:
                if "[" not in pin or pin.split("[")[0] not in cell.buses:
                    groups.setdefault(pin, [pin])
            return directions, groups
        if cell_name in self.declared:
            module = self.declared[cell_name]
            directions = {}
            groups = {}
            for name, direction, bits in module.ports:
                if direction == "inout":
                    raise ModelError(f"macro {cell_name} port {name} is bidirectional")
                groups[name] = bits
                for bit in bits:
                    directions[bit] = direction
            return directions, groups
        raise ModelError(f"macro {cell_name} has no Liberty and no module declaration, so its pin directions are unknown")

    # CONNECTIVITY
    def connect(self):
        design = Design()
        self.design = design
        module = self.module

        # Assigns are aliases
        alias = {}

        def resolve(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            left_root, right_root = resolve(left), resolve(right)
            if left_root == right_root:
                continue
            if left_root in CONSTANT_NETS:
                raise ModelError(f"assign drives the constant {left_root}")
            alias[left_root] = right_root

        def net_of(bit):
            root = resolve(bit)
            return design.net(CONSTANT_NAMES.get(root, root))

        self.net_of = net_of
        for constant in CONSTANT_NAMES.values():
            design.net(constant)
        constant_nets = {design.net_index[name]: value for value, name in enumerate(("CONST:0", "CONST:1"))}
        self.constant_nets = constant_nets
        for net, value in constant_nets.items():
            design.driver[net] = ("constant", value)

        for name, direction, bits in module.ports:
            for bit in bits:
                net = net_of(bit)
                if direction == "input":
                    self.set_driver(net, ("port", bit))
                    design.input_ports.append((bit, net))
                elif direction == "output":
                    design.port_loads[net].append(bit)
                    design.output_ports.append((bit, net))
                else:
                    raise ModelError(f"port {name} is bidirectional")

        # Instances
        self.instances = module.instances
        self.kind_of = []
        self.pin_nets = []
        self.macro_directions = {}
        for index, instance in enumerate(self.instances):
            instance.name = canonical(instance.name)
            pins = {}
            if instance.cell in self.macros:
                directions, groups = self.macro_pins(instance.cell)
                self.macro_directions[instance.cell] = directions
                for pin, bits in instance.pins.items():
                    if pin not in groups:
                        raise ModelError(f"macro {instance.name} has no pin {pin}")
                    if len(bits) != len(groups[pin]):
                        raise ModelError(f"macro {instance.name} pin {pin} has {len(bits)} bits, the macro {len(groups[pin])}")
                    for bit_pin, bit in zip(groups[pin], bits):
                        pins[bit_pin] = net_of(bit)
                role = "macro"
                for pin, net in pins.items():
                    if directions[pin] == "output":
                        self.set_driver(net, ("pin", index, pin))
                    else:
                        design.loads[net].append((index, pin))
            elif instance.cell not in self.cells:
                if instance.pins:
                    raise ModelError(f"cell {instance.cell} (instance {instance.name}) has no Liberty")
                role = "physical"
            else:
                cell = self.cells[instance.cell]
                if not cell.inputs and not cell.outputs:
                    role = "physical"
                else:
                    if instance.cell not in self.kinds:
                        self.kinds[instance.cell] = classify_cell(cell)
                    role = self.kinds[instance.cell].role
                for pin, bits in instance.pins.items():
                    if pin not in cell.pins or cell.pins[pin] == "internal":
                        raise ModelError(f"instance {instance.name}: cell {instance.cell} has no pin {pin}")
                    if len(bits) > 1:
                        raise ModelError(f"instance {instance.name}: pin {pin} connects {len(bits)} bits")
                    if not bits:
                        continue
                    net = net_of(bits[0])
                    pins[pin] = net
                    if cell.pins[pin] == "output":
                        self.set_driver(net, ("pin", index, pin))
                    else:
                        design.loads[net].append((index, pin))
                if role != "physical":
                    for pin in cell.inputs:
                        if pin not in pins:
                            raise ModelError(f"instance {instance.name}: input {pin} is not connected")
            self.kind_of.append(role)
            self.pin_nets.append(pins)

        # Every used net has one driver
        for net, name in enumerate(design.net_names):
            if design.driver[net] is None and (design.loads[net] or design.port_loads[net]):
                users = design.loads[net][:1]
                where = f"{self.instances[users[0][0]].name}/{users[0][1]}" if users else f"port {design.port_loads[net][0]}"
                raise ModelError(f"net {name} has no driver ({where} reads it)")
        self.lap("connectivity")

    def set_driver(self, net, driver):
        design = self.design
        if design.driver[net] is not None:
            raise ModelError(f"net {design.net_names[net]} has two drivers")
        design.driver[net] = driver

    def kind(self, index):
        return self.kinds.get(self.instances[index].cell)

    def output_net(self, index):
        kind = self.kind(index)
        output = next(iter(kind.cell.outputs))
        return output, self.pin_nets[index].get(output)

    def describe(self, driver):
        if driver is None:
            return "nothing"
        if driver[0] == "port":
            return f"port {driver[1]}"
        if driver[0] == "constant":
            return f"constant {driver[1]}"
        return f"{self.instances[driver[1]].name}/{driver[2]}"

    def trace_back(self, net):
        """Follow buffers and inverters back from a net to its first other driver."""
        parity = 0
        path = []
        nets = [net]
        while True:
            driver = self.design.driver[net]
            if driver is None or driver[0] != "pin" or self.kind_of[driver[1]] != "buffer":
                return driver, parity, path, nets
            index = driver[1]
            parity ^= self.kind(index).inverting
            path.append(index)
            net = self.pin_nets[index][self.kind(index).cell.inputs[0]]
            nets.append(net)

    # CLOCKS
    def trace_clocks(self):
        design = self.design
        ports = {bit: net for bit, net in design.input_ports}
        self.clock_net = {}
        self.clock_order = []
        self.flop_clock = {}
        self.gate_clock = {}
        self.macro_clocks = []
        self.tree_buffers = []
        for root in CAPTURE_CLOCKS:
            if root not in ports:
                continue
            start = ports[root]
            queue = collections.deque([(start, 0, ())])
            self.clock_net[start] = (root, 0, ())
            self.clock_order.append(start)
            while queue:
                net, parity, gates = queue.popleft()
                if design.port_loads[net]:
                    raise ModelError(f"clock {root} reaches output port {design.port_loads[net][0]}")
                for index, pin in design.loads[net]:
                    role = self.kind_of[index]
                    name = self.instances[index].name
                    kind = self.kind(index)
                    following = None
                    if role == "buffer":
                        self.tree_buffers.append(index)
                        output, following = self.output_net(index)
                        next_parity = parity ^ kind.inverting
                        next_gates = gates
                    elif role == "clock_gate" and pin == kind.clock_pin:
                        if parity:
                            raise ModelError(f"clock gate {name} is clocked by an inverted {root}")
                        self.gate_clock[index] = (root, parity, gates)
                        following = self.pin_nets[index].get(kind.cell.clock_gate["output"])
                        next_parity = parity
                        next_gates = gates + (index,)
                    elif role == "flop" and pin == kind.clock_pin:
                        if parity ^ kind.clock_inverted:
                            raise ModelError(f"flop {name} sees an odd number of inversions from clock {root}")
                        self.flop_clock[index] = (root, parity, gates)
                    elif role == "macro":
                        self.macro_clocks.append((index, pin, root, parity, gates))
                    else:
                        raise ModelError(f"clock {root} reaches {name}/{pin}, which is not a clock pin")
                    if following is not None:
                        if following in self.clock_net:
                            raise ModelError(f"clock net {design.net_names[following]} is reached twice")
                        self.clock_net[following] = (root, next_parity, next_gates)
                        self.clock_order.append(following)
                        queue.append((following, next_parity, next_gates))
        self.tree_set = set(self.tree_buffers)
        self.lap("clocks")

    def clock_source(self, index):
        kind = self.kind(index)
        net = self.pin_nets[index].get(kind.clock_pin)
        if net is None:
            return "an open pin"
        driver, _, _, _ = self.trace_back(net)
        return self.describe(driver)

    # SCAN ENABLE
    def trace_scan_enable(self):
        design = self.design
        ports = {bit: net for bit, net in design.input_ports}
        self.enable_net = {}
        self.enable_order = []
        if SCAN_ENABLE not in ports:
            raise ModelError(f"no {SCAN_ENABLE} port")
        start = ports[SCAN_ENABLE]
        self.enable_net[start] = 0
        self.enable_order.append(start)
        queue = collections.deque([start])
        while queue:
            net = queue.popleft()
            for index, pin in design.loads[net]:
                if self.kind_of[index] == "buffer":
                    output, following = self.output_net(index)
                    if following is not None and following not in self.enable_net:
                        self.enable_net[following] = self.enable_net[net] ^ self.kind(index).inverting
                        self.enable_order.append(following)
                        queue.append(following)

    # CHAINS
    def read_chains(self):
        chains = []
        with open(self.args.chains) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "chain":
                    if len(words) != 4:
                        raise ModelError(f"{self.args.chains}:{number}: expected 'chain INDEX CLOCK LENGTH'")
                    chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
                elif len(words) == 1 and chains:
                    chains[-1]["flops"].append(canonical(words[0]))
                else:
                    raise ModelError(f"{self.args.chains}:{number}: cannot read {line.strip()!r}")
        if not chains:
            raise ModelError(f"{self.args.chains}: no chains")
        return chains

    def check_chains(self):
        design = self.design
        by_name = {instance.name: index for index, instance in enumerate(self.instances)}
        ports = {bit: net for bit, net in design.input_ports}
        outputs = {bit: net for bit, net in design.output_ports}
        self.chains = self.read_chains()
        self.chain_position = {}
        self.scan_pins = {}
        self.shift_pins = set()
        seen_indices = set()
        for chain in self.chains:
            index_number = chain["index"]
            if index_number in seen_indices:
                raise ModelError(f"chain {index_number} is listed twice")
            seen_indices.add(index_number)
            if chain["clock"] not in CAPTURE_CLOCKS:
                raise ModelError(f"chain {index_number} is on clock {chain['clock']}, not one of {', '.join(CAPTURE_CLOCKS)}")
            if chain["length"] != len(chain["flops"]):
                raise ModelError(f"chain {index_number} lists {len(chain['flops'])} flops but says {chain['length']}")
            scan_in = f"{SCAN_IN}[{index_number}]"
            scan_out = f"{SCAN_OUT}[{index_number}]"
            if scan_in not in ports or scan_out not in outputs:
                raise ModelError(f"chain {index_number}: no port {scan_in} or {scan_out}")
            chain["scan_in"], chain["scan_out"] = scan_in, scan_out
            cells = []
            previous = None
            for position, name in enumerate(chain["flops"]):
                if name not in by_name:
                    raise ModelError(f"chain {index_number} position {position}: no instance {name}")
                index = by_name[name]
                kind = self.kind(index)
                if kind is None or kind.role != "flop" or not kind.scan_choices:
                    raise ModelError(f"chain {index_number} position {position}: {name} is not a scan flop")
                if kind.asynchronous:
                    raise ModelError(f"chain {index_number} position {position}: {name} has an asynchronous clear or preset")
                if index in self.chain_position:
                    raise ModelError(f"{name} is listed twice in the chains")
                self.chain_position[index] = (index_number, position)
                clock = self.flop_clock.get(index)
                if clock is None:
                    raise ModelError(f"flop {name} is clocked from {self.clock_source(index)}, not a test clock")
                if clock[0] != chain["clock"]:
                    raise ModelError(f"chain {index_number}: {name} is clocked by {clock[0]}, the chain by {chain['clock']}")

                # Scan enable
                choices = [choice for choice in kind.scan_choices
                           if self.enable_net.get(self.pin_nets[index][choice[0]]) == 1 - choice[2]]
                if len(choices) != 1:
                    pins = sorted({choice[0] for choice in kind.scan_choices})
                    sources = ", ".join(f"{pin} from {self.describe(self.trace_back(self.pin_nets[index][pin])[0])}" for pin in pins)
                    raise ModelError(f"{name} does not shift while {SCAN_ENABLE} is high ({sources})")
                scan = choices[0]
                self.scan_pins[index] = scan

                # Scan input connection
                link = self.link(chain, previous, self.pin_nets[index][scan[1]], (index, scan[1]),
                                 f"chain {index_number} position {position}: {name}/{scan[1]}")

                cells.append({"index": index, "link": link, "shift": scan[3]})
                previous = index

            chain["tail"] = self.link(chain, previous, outputs[scan_out], None, f"chain {index_number}: {scan_out}")
            chain["cells"] = cells

            # Inversions, load from the scan input side and unload towards the scan output
            load = 0
            for cell in cells:
                load ^= cell["link"] ^ cell["shift"]
                cell["load"] = load
            unload = chain["tail"]
            for cell in reversed(cells):
                cell["unload"] = unload
                unload ^= cell["link"] ^ cell["shift"]
        self.lap("chains")

    def link(self, chain, previous, net, end, where):
        """Inversion from the previous chain element to a scan input or scan output net."""
        driver, parity, path, _ = self.trace_back(net)
        if previous is None:
            if driver != ("port", chain["scan_in"]):
                raise ModelError(f"{where} comes from {self.describe(driver)}, the listing starts at {chain['scan_in']}")
            self.mark_shift_path(None, path, end)
            return parity
        if driver is None or driver[0] != "pin" or driver[1] != previous:
            raise ModelError(f"{where} comes from {self.describe(driver)}, "
                             f"the listing puts {self.instances[previous].name} before it")
        self.mark_shift_path(driver, path, end)
        return self.kind(previous).output_inverted[driver[2]] ^ parity

    def mark_shift_path(self, start, path, end):
        pins = self.shift_pins
        if start is not None:
            pins.add((start[1], start[2]))
        for index in path:
            kind = self.kind(index)
            pins.add((index, kind.cell.inputs[0]))
            pins.add((index, next(iter(kind.cell.outputs))))
        if end:
            pins.add(end)

    # FLOPS OUTSIDE THE CHAINS
    def classify_flops(self):
        self.reset_flops = []
        self.spare_flops = []
        for index, role in enumerate(self.kind_of):
            if role != "flop" or index in self.chain_position:
                continue
            kind = self.kind(index)
            name = self.instances[index].name
            if kind.asynchronous:
                if index not in self.flop_clock:
                    raise ModelError(f"reset synchronizer {name} is clocked from {self.clock_source(index)}, not a test clock")
                self.reset_flops.append(index)
                continue
            if self.unused_spare(index):
                self.spare_flops.append(index)
                continue
            raise ModelError(f"flop {name} is in no chain and is neither a reset synchronizer nor an unused spare")
        self.lap("flops")

    def unused_spare(self, index):
        """A spare by name whose inputs are all tied and whose outputs are open."""
        design = self.design
        kind = self.kind(index)
        pins = self.pin_nets[index]
        tied = all(pin in pins and self.is_constant(pins[pin]) for pin in kind.cell.inputs)
        open_outputs = all(not design.loads[pins[pin]] and not design.port_loads[pins[pin]]
                           for pin in kind.cell.outputs if pin in pins)
        return self.instances[index].name.split(".")[-1].startswith("spare_") and tied and open_outputs

    def is_constant(self, net):
        driver = self.design.driver[net]
        if driver is None:
            return False
        if driver[0] == "constant":
            return True
        return driver[0] == "pin" and self.kind_of[driver[1]] == "tie"

    # CLOCK AND SCAN ENABLE DOWNSTREAM
    def downstream(self):
        design = self.design
        flags = {}
        chain_flops = self.chain_position
        resets = set(self.reset_flops)
        for net in reversed(self.clock_order):
            value = 0
            for index, pin in design.loads[net]:
                role = self.kind_of[index]
                if role == "flop":
                    value |= CHAIN if index in chain_flops else (RESET if index in resets else 0)
                elif role == "macro":
                    value |= MACRO
                elif role == "buffer":
                    output, following = self.output_net(index)
                    value |= flags.get(following, 0)
                elif role == "clock_gate":
                    following = self.pin_nets[index].get(self.kind(index).cell.clock_gate["output"])
                    value |= flags.get(following, 0)
            flags[net] = value
        self.clock_flags = flags

        # Clock gates that pass a chain clock must be enabled by scan_en in shift
        for index, (root, parity, gates) in self.gate_clock.items():
            kind = self.kind(index)
            gate = kind.cell.clock_gate
            following = self.pin_nets[index].get(gate["output"])
            if not flags.get(following, 0) & CHAIN:
                continue
            test_net = self.pin_nets[index][gate["test_pin"]]
            name = self.instances[index].name
            if test_net not in self.enable_net:
                source, _, _, _ = self.trace_back(test_net)
                raise ModelError(f"clock gate {name}/{gate['test_pin']} comes from {self.describe(source)}, not {SCAN_ENABLE}")
            values = {kind.cell.inputs.index(pin): None for pin in kind.cell.inputs}
            values[kind.cell.inputs.index(gate["test_pin"])] = 1 ^ self.enable_net[test_net]
            if evaluate(gate["enable"], values) != 1:
                raise ModelError(f"clock gate {name} is not enabled while {SCAN_ENABLE} is high")

        enable_flags = {}
        for net in reversed(self.enable_order):
            value = 0
            for index, pin in design.loads[net]:
                role = self.kind_of[index]
                if role == "flop" and index in chain_flops and pin == self.scan_pins[index][0]:
                    value |= FLOP_ENABLE
                elif role == "clock_gate" and pin == self.kind(index).cell.clock_gate["test_pin"]:
                    gate_output = self.pin_nets[index].get(self.kind(index).cell.clock_gate["output"])
                    if flags.get(gate_output, 0) & CHAIN:
                        value |= GATE_ENABLE
                elif role == "buffer":
                    output, following = self.output_net(index)
                    value |= enable_flags.get(following, 0)
            enable_flags[net] = value
        self.enable_flags = enable_flags

    # MODEL
    def build(self):
        design = self.design
        names = list(design.net_names)
        index_of = dict(design.net_index)
        self.net_names = names

        def virtual(name):
            if name in index_of:
                raise ModelError(f"net name {name} is used by the netlist")
            index_of[name] = len(names)
            names.append(name)
            return index_of[name]

        sources = []
        gates = []
        observes = []
        self.pin_gates = collections.defaultdict(list)
        source_nets = set()

        def add_source(net, kind, label):
            if net in source_nets:
                raise ModelError(f"net {names[net]} is a source twice")
            source_nets.add(net)
            sources.append((net, kind, label))

        def add_gate(out, index, pin, inputs, program, pin_map=None):
            gate_id = len(gates)
            gates.append([out, index, pin, inputs, program])
            if pin_map:
                for position, input_pin in enumerate(pin_map):
                    if input_pin is not None:
                        self.pin_gates[(index, input_pin)].append((gate_id, position))
            return gate_id

        # Sources
        capture_clk = virtual("CONTROL:capture_clk")
        add_source(capture_clk, "control", "capture_clk")
        ports = dict(design.input_ports)
        for name in CONTROL_PORTS:
            if name in ports:
                add_source(ports[name], "control", name)
        used_constants = set()
        for net in self.constant_nets:
            if design.loads[net] or design.port_loads[net]:
                used_constants.add(net)
        self.const1 = index_of["CONST:1"]
        self.needs_const1 = False
        add_source(ports[SCAN_ENABLE], "const0", SCAN_ENABLE)
        for bit, net in design.input_ports:
            if bit in CAPTURE_CLOCKS or bit in CONTROL_PORTS or bit == SCAN_ENABLE:
                continue
            add_source(net, "input", bit)

        state_net = {}
        for chain in self.chains:
            for cell in chain["cells"]:
                index = cell["index"]
                net = virtual(f"STATE:{self.instances[index].name}")
                state_net[index] = net
                add_source(net, "state", f"{self.instances[index].name}/{self.kind(index).cell.ff['state']}")
        for index in self.spare_flops:
            net = virtual(f"STATE:{self.instances[index].name}")
            state_net[index] = net
            add_source(net, "unknown", f"{self.instances[index].name}/{self.kind(index).cell.ff['state']}")
        self.state_net = state_net

        for index, role in enumerate(self.kind_of):
            if role != "macro":
                continue
            directions = self.macro_directions[self.instances[index].cell]
            for pin, net in self.pin_nets[index].items():
                if directions[pin] == "output":
                    if net in self.clock_net:
                        raise ModelError(f"macro output {self.instances[index].name}/{pin} drives a clock")
                    add_source(net, "macro", f"{self.instances[index].name}/{pin}")

        # Gates of cells, clock gate enables and reset synchronizers
        self.enable_of_gate = {}
        self.spare_gates = []
        settle_nets = {}
        for index, role in enumerate(self.kind_of):
            if role in ("physical", "macro") or index in self.tree_set:
                continue
            kind = self.kind(index)
            cell = kind.cell
            pins = self.pin_nets[index]
            if role in ("logic", "buffer", "tie"):
                for output, program in cell.outputs.items():
                    if output not in pins:
                        continue
                    used = support(program)
                    inputs = [pins[cell.inputs[i]] for i in used]
                    add_gate(pins[output], index, output, inputs, remap(program, {old: new for new, old in enumerate(used)}),
                             [cell.inputs[i] for i in used])
            elif role == "clock_gate":
                gate = cell.clock_gate
                used = support(gate["enable"])
                if cell.inputs.index(gate["clock"]) in used:
                    raise ModelError(f"clock gate {cell.name}: enable reads the clock pin")
                inputs = [pins[cell.inputs[i]] for i in used]
                program = remap(gate["enable"], {old: new for new, old in enumerate(used)})
                pin_map = [cell.inputs[i] for i in used]
                clock = self.gate_clock.get(index)
                if clock is None and self.unused_spare(index):
                    self.spare_gates.append(index)
                    continue
                if clock is None:
                    raise ModelError(f"clock gate {self.instances[index].name} is clocked from {self.clock_source(index)}, "
                                     "not a test clock")
                if clock[2]:
                    upper = self.enable_of_gate[clock[2][-1]]
                    inputs.append(upper)
                    program = program + [f"a{len(inputs) - 1}", "&"]
                    pin_map.append(None)
                out = virtual(f"ENABLE:{self.instances[index].name}")
                self.enable_of_gate[index] = out
                add_gate(out, index, "enable", inputs, program, pin_map)
            elif role == "flop" and index in self.reset_flops:
                ff = cell.ff
                used = sorted(set(support(ff["next_state"])) | set(support(ff["clear"] or [])) | set(support(ff["preset"] or [])))
                mapping = {old: new for new, old in enumerate(used)}
                next_state = remap(ff["next_state"], mapping)
                clear = remap(ff["clear"], mapping) if ff["clear"] else None
                preset = remap(ff["preset"], mapping) if ff["preset"] else None
                if clear and preset:
                    both = ff["clear_preset_var1"]
                    if both == "L":
                        program = clear + ["~"] + preset + next_state + ["|", "&"]
                    elif both == "H":
                        program = preset + clear + ["~"] + next_state + ["&", "|"]
                    else:
                        raise ModelError(f"cell {cell.name}: clear and preset together give {both}, which cannot settle")
                elif clear:
                    program = clear + ["~"] + next_state + ["&"]
                else:
                    program = preset + next_state + ["|"]
                out = virtual(f"SETTLE:{self.instances[index].name}")
                settle_nets[index] = out
                add_gate(out, index, "settle", [pins[cell.inputs[i]] for i in used], program, [cell.inputs[i] for i in used])
            if role == "flop":
                state = settle_nets.get(index, state_net.get(index))
                for output in cell.outputs:
                    if output in pins:
                        add_gate(pins[output], index, output, [state], ["a0", "~"] if kind.output_inverted[output] else ["a0"])

        # Capture gates go last, in chain order
        capture_gates = []
        for chain in self.chains:
            for cell_entry in chain["cells"]:
                index = cell_entry["index"]
                kind = self.kind(index)
                cell = kind.cell
                pins = self.pin_nets[index]
                order = [cell.inputs.index(pin) for pin in kind.data_pins]
                next_state = remap(cell.ff["next_state"], {old: new for new, old in enumerate(order)})
                root, parity, clock_gates = self.flop_clock[index]
                if clock_gates:
                    enable = self.enable_of_gate[clock_gates[-1]]
                else:
                    enable = self.const1
                    self.needs_const1 = True
                k = len(order)
                select = [f"a{k}", f"a{k + 1}", "&"] if root == CAPTURE_CLOCKS[0] else [f"a{k}", f"a{k + 1}", "~", "&"]
                hold = f"a{k + 2}"
                # The consensus term keeps a known value when the enable is X and both choices agree
                program = next_state + select + ["&"] + select + ["~", hold, "&", "|"] + next_state + [hold, "&", "|"]
                inputs = [pins[pin] for pin in kind.data_pins] + [enable, capture_clk, state_net[index]]
                out = virtual(f"CAPTURE:{self.instances[index].name}")
                gate_id = add_gate(out, index, "capture", inputs, program, list(kind.data_pins) + [None, None, None])
                capture_gates.append(gate_id)
                observes.append((out, "capture", self.instances[index].name))

        if self.needs_const1:
            used_constants.add(self.const1)
        for net in sorted(used_constants):
            add_source(net, "const0" if names[net] == "CONST:0" else "const1", "1'b0" if names[net] == "CONST:0" else "1'b1")

        # Observe points
        for bit, net in design.output_ports:
            if bit.startswith(f"{SCAN_OUT}["):
                continue
            observes.append((net, "output", bit))
        for index, role in enumerate(self.kind_of):
            if role != "macro":
                continue
            directions = self.macro_directions[self.instances[index].cell]
            for pin, net in self.pin_nets[index].items():
                if directions[pin] == "input" and net not in self.clock_net:
                    observes.append((net, "macro", f"{self.instances[index].name}/{pin}"))
        for index, pin, root, parity, clock_gates in self.macro_clocks:
            if clock_gates:
                observes.append((self.enable_of_gate[clock_gates[-1]], "macro", f"{self.instances[index].name}/{pin}"))

        self.sources = sources
        self.observes = observes
        self.order_gates(gates, source_nets, capture_gates)
        self.lap("gates")

    def order_gates(self, gates, source_nets, capture_gates):
        """Topological order. A gate left over is on a combinational loop."""
        producer = {}
        for gate_id, gate in enumerate(gates):
            if gate[0] in producer:
                raise ModelError(f"net {self.net_names[gate[0]]} is the output of two gates")
            if gate[0] in source_nets:
                raise ModelError(f"net {self.net_names[gate[0]]} is a source and a gate output")
            producer[gate[0]] = gate_id
        readers = collections.defaultdict(list)
        waiting = [0] * len(gates)
        for gate_id, gate in enumerate(gates):
            for net in gate[3]:
                if net in source_nets:
                    continue
                if net not in producer:
                    raise ModelError(f"{self.instances[gate[1]].name}/{gate[2]} reads net {self.net_names[net]}, "
                                     "which nothing in the model drives")
                readers[net].append(gate_id)
                waiting[gate_id] += 1
        capture_set = set(capture_gates)
        queue = collections.deque(gate_id for gate_id in range(len(gates)) if not waiting[gate_id] and gate_id not in capture_set)
        order = []
        while queue:
            gate_id = queue.popleft()
            order.append(gate_id)
            for reader in readers[gates[gate_id][0]]:
                waiting[reader] -= 1
                if not waiting[reader] and reader not in capture_set:
                    queue.append(reader)
        if len(order) + len(capture_gates) != len(gates):
            left = {gate_id for gate_id in range(len(gates)) if waiting[gate_id] and gate_id not in capture_set}
            raise ModelError("combinational loop: " + self.loop_path(gates, left, producer))
        for gate_id in capture_gates:
            if waiting[gate_id]:
                raise ModelError(f"capture of {self.instances[gates[gate_id][1]].name} waits on a loop")
        order += capture_gates
        renumber = {old: new for new, old in enumerate(order)}
        self.gates = [gates[old] for old in order]
        self.pin_gates = {key: [(renumber[gate_id], position) for gate_id, position in value]
                          for key, value in self.pin_gates.items()}
        self.producer = {gate[0]: gate_id for gate_id, gate in enumerate(self.gates)}

    def loop_path(self, gates, left, producer):
        start = min(left)
        seen = {}
        path = []
        gate_id = start
        while gate_id not in seen:
            seen[gate_id] = len(path)
            path.append(gate_id)
            gate_id = next(producer[net] for net in gates[gate_id][3] if net in producer and producer[net] in left)
        cycle = path[seen[gate_id]:] + [gate_id]
        return " -> ".join(f"{self.instances[gates[g][1]].name}/{gates[g][2]}" for g in cycle)

    # FAULTS
    def faults(self):
        gates = self.gates
        net_count = len(self.net_names)

        # Structural reach of every net, backwards through the gates
        REAL, SHADOW = 1, 2
        reach = [0] * net_count
        for net, kind, label in self.observes:
            reach[net] |= SHADOW if kind == "macro" else REAL
        for gate in reversed(gates):
            value = reach[gate[0]]
            if value:
                for net in gate[3]:
                    reach[net] |= value
        self.reach = reach

        resets = set(self.reset_flops)
        self.reasons = collections.Counter()
        faults = []
        for index, instance in enumerate(self.instances):
            role = self.kind_of[index]
            if role in ("physical", "macro"):
                continue
            kind = self.kind(index)
            cell = kind.cell
            pins = self.pin_nets[index]
            order = [pin for pin in instance.pins if pin in cell.pins] + [pin for pin in cell.pins
                                                                          if pin not in instance.pins and cell.pins[pin] != "internal"]
            for pin in order:
                direction = cell.pins[pin]
                net = pins.get(pin)
                if direction == "output":
                    site = f"net={net}" if net is not None else "net=-"
                    structural = reach[net] if net is not None else 0
                else:
                    readers = self.pin_gates.get((index, pin), [])
                    site = "inputs=" + (",".join(f"{g}:{i}" for g, i in readers) if readers else "-")
                    structural = 0
                    for gate_id, position in readers:
                        structural |= reach[gates[gate_id][0]]
                for value in (0, 1):
                    label, cause, reason = self.preclass(index, role, kind, pin, direction, net, value, resets)
                    self.reasons[(label, cause, reason)] += 1
                    if label is None:
                        if not structural:
                            label, cause = "UU", "-"
                        elif not structural & REAL:
                            label, cause = "AU", "macro-input"
                        else:
                            label, cause = "-", "-"
                    faults.append([index, pin, value, label, cause, site, direction, net])
        self.fault_list = faults
        self.lap("faults")

    def preclass(self, index, role, kind, pin, direction, net, value, resets):
        # Clock tree
        if index in self.tree_set or (role == "clock_gate" and pin in (kind.clock_pin, kind.cell.clock_gate["output"])):
            if role == "clock_gate":
                following = self.pin_nets[index].get(kind.cell.clock_gate["output"])
            else:
                following = self.output_net(index)[1]
            return self.clock_class(self.clock_flags.get(following, 0)) + ("clock tree",)
        if role == "flop" and pin == kind.clock_pin:
            if index in self.chain_position:
                return "DI", "-", "flop clock"
            if index in resets:
                return "AU", "non-scan-clock", "flop clock"
            return None, None, None

        # Shift paths
        if (index, pin) in self.shift_pins:
            return "DI", "-", "scan path"
        if role == "flop" and index in self.chain_position:
            enable, scan, level, inverted = self.scan_pins[index]
            if pin == scan:
                return "DI", "-", "scan path"
            if pin == enable and value == 1 - level:
                return "DI", "scan-enable", "scan enable"
        # A clock gate's test enable stuck inactive shows only in a shift cycle in which its
        # functional enable is low, which the chain test need not give, so it is left out of DI.
        if role == "clock_gate" and pin == kind.cell.clock_gate["test_pin"]:
            gate_output = self.pin_nets[index].get(kind.cell.clock_gate["output"])
            if self.clock_flags.get(gate_output, 0) & CHAIN and net in self.enable_net and value == self.enable_net[net]:
                return "AU", "gate-test-enable", "scan enable"
        if role == "buffer" and net in self.enable_net:
            output, output_net = self.output_net(index)
            flags = self.enable_flags.get(output_net, 0) if output_net is not None else 0
            if flags & FLOP_ENABLE and value == self.enable_net[net]:
                return "DI", "scan-enable", "scan enable"
            if flags & GATE_ENABLE and value == self.enable_net[net]:
                return "AU", "gate-test-enable", "scan enable"
        return None, None, None

    def clock_class(self, flags):
        if flags & CHAIN:
            return "DI", "-"
        if flags & RESET:
            return "AU", "non-scan-clock"
        if flags & MACRO:
            return "AU", "macro-clock"
        return "UU", "-"

    # EQUIVALENCE
    def collapse(self):
        faults = self.fault_list
        parent = list(range(len(faults)))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        self.kept_apart = 0

        def union(first, second):
            if faults[first][3:5] != faults[second][3:5]:
                self.kept_apart += 1
                return
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        fault_id = {}
        for number, fault in enumerate(faults):
            fault_id[(fault[0], fault[1], fault[2])] = number

        # Forcing input values
        for index, role in enumerate(self.kind_of):
            if role not in ("logic", "buffer"):
                continue
            for pin, value, output, result in self.kind(index).forcing:
                union(fault_id[(index, pin, value)], fault_id[(index, output, result)])

        # Fanout-free nets
        design = self.design
        for net in range(len(design.net_names)):
            loads = design.loads[net]
            driver = design.driver[net]
            if len(loads) != 1 or design.port_loads[net] or driver is None or driver[0] != "pin":
                continue
            load_index, load_pin = loads[0]
            if self.kind_of[driver[1]] in ("macro", "physical") or self.kind_of[load_index] in ("macro", "physical"):
                continue
            for value in (0, 1):
                union(fault_id[(driver[1], driver[2], value)], fault_id[(load_index, load_pin, value)])

        self.representative = [find(number) for number in range(len(faults))]
        self.lap("collapse")

    # MACRO SHADOW
    def shadow(self):
        design = self.design
        macro_inputs = set()
        for index, role in enumerate(self.kind_of):
            if role == "macro":
                directions = self.macro_directions[self.instances[index].cell]
                macro_inputs.update((index, pin) for pin in self.pin_nets[index] if directions[pin] == "input")
        in_shadow = set()
        for gate in reversed(self.gates):
            index = gate[1]
            if self.kind_of[index] != "buffer" or index in in_shadow:
                continue
            net = gate[0]
            loads = design.loads[net]
            if loads and not design.port_loads[net] and all(load in macro_inputs or
                                                             (self.kind_of[load[0]] == "buffer" and load[0] in in_shadow)
                                                             for load in loads):
                in_shadow.add(index)
        on_outputs = 0
        for index, role in enumerate(self.kind_of):
            if role != "macro":
                continue
            directions = self.macro_directions[self.instances[index].cell]
            for pin, net in self.pin_nets[index].items():
                if directions[pin] == "output":
                    on_outputs += sum(1 for load in design.loads[net] if self.kind_of[load[0]] not in ("macro", "physical"))
        self.shadow_buffers = len(in_shadow)
        self.shadow_inputs = on_outputs

    # OUTPUT
    def write(self):
        out = self.args.out
        os.makedirs(out, exist_ok=True)
        names = self.net_names
        with open(os.path.join(out, "model.txt"), "w") as handle:
            handle.write(f"design {self.top}\n")
            handle.write(f"nets {len(names)}\n")
            handle.writelines(f"net {net} {name}\n" for net, name in enumerate(names))
            handle.writelines(f"source {net} {kind} {label}\n" for net, kind, label in self.sources)
            for gate_id, (net, index, pin, inputs, program) in enumerate(self.gates):
                handle.write(f"gate {gate_id} {net} {self.instances[index].name} {pin} {len(inputs)}"
                             f"{''.join(' ' + str(i) for i in inputs)} : {' '.join(program)}\n")
            handle.writelines(f"observe {number} {net} {kind} {label}\n"
                              for number, (net, kind, label) in enumerate(self.observes))

        with open(os.path.join(out, "faults.txt"), "w") as handle:
            for number, fault in enumerate(self.fault_list):
                index, pin, value, label, cause, site = fault[:6]
                instance = self.instances[index]
                handle.write(f"fault {number} {instance.name} {instance.cell} {pin} {value} "
                             f"{self.representative[number]} {label} {cause} {site}\n")

        with open(os.path.join(out, "chains.txt"), "w") as handle:
            for chain in self.chains:
                handle.write(f"chain {chain['index']} {chain['clock']} {len(chain['cells'])} {chain['scan_in']} {chain['scan_out']}\n")
                for position, cell in enumerate(chain["cells"]):
                    index = cell["index"]
                    handle.write(f"cell {chain['index']} {position} {self.instances[index].name} "
                                 f"{self.state_net[index]} {cell['load']} {cell['unload']}\n")
        self.lap("write")
        with open(os.path.join(out, "model.rpt"), "w") as handle:
            handle.write(self.report())

    def report(self):
        design = self.design
        lines = [f"design {self.top}", f"netlist {self.args.netlist}", f"chains {self.args.chains}", ""]

        def table(title, rows):
            lines.append(title)
            width = max([len(str(row[0])) for row in rows] + [8])
            for row in rows:
                lines.append(f"  {str(row[0]):<{width}}  " + "  ".join(f"{value:>9}" for value in row[1:]))
            lines.append("")

        by_cell = collections.Counter(instance.cell for instance in self.instances)
        by_role = collections.Counter({"buffer": "buffer or inverter"}.get(role, role) for role in self.kind_of)
        table("INSTANCES BY ROLE", sorted(by_role.items()) + [("total", len(self.instances))])
        table("INSTANCES BY CELL", sorted(by_cell.items(), key=lambda item: (-item[1], item[0])))

        data_nets = len(design.net_names) - len(self.clock_net)
        table("NETS", [("netlist", len(design.net_names)), ("clock tree", len(self.clock_net)),
                       ("data", data_nets), ("model", len(self.net_names))])
        gate_pins = collections.Counter(gate[2] if gate[2] in ("capture", "enable", "settle") else "cell output"
                                        for gate in self.gates)
        table("GATES", sorted(gate_pins.items()) + [("total", len(self.gates))])
        table("SOURCES", sorted(collections.Counter(kind for _, kind, _ in self.sources).items()) + [("total", len(self.sources))])
        table("OBSERVE POINTS", sorted(collections.Counter(kind for _, kind, _ in self.observes).items())
              + [("total", len(self.observes))])

        domains = collections.Counter(self.flop_clock[index][0] for index in self.chain_position)
        resets = collections.Counter(self.flop_clock[index][0] for index in self.reset_flops)
        table("FLOPS", [(f"chain, {clock}", count) for clock, count in sorted(domains.items())]
              + [(f"reset synchronizer, {clock}", count) for clock, count in sorted(resets.items())]
              + [("unused spare", len(self.spare_flops))])
        table("CHAINS (index, clock, length)", [(chain["index"], chain["clock"], len(chain["cells"])) for chain in self.chains])

        depth = collections.Counter(len(clock[2]) + 1 for clock in self.gate_clock.values())
        gated = collections.Counter(len(self.flop_clock[index][2]) for index in self.chain_position)
        table("CLOCK GATES BY DEPTH", [(f"depth {level}", count) for level, count in sorted(depth.items())]
              + [("total", len(self.gate_clock)), ("unused spare", len(self.spare_gates))])
        table("CHAIN FLOPS BY GATES ON THEIR CLOCK", [(f"{level} gates", count) for level, count in sorted(gated.items())])
        macro_clock = collections.Counter("gated" if clock[4] else "ungated" for clock in self.macro_clocks)
        if self.unused_macros:
            table("MACROS LISTED BUT NOT IN THE NETLIST", [(name, "") for name in self.unused_macros])
        table("CLOCK TREE", [("buffers and inverters", len(self.tree_buffers))]
              + [(f"macro clock pins, {key}", count) for key, count in sorted(macro_clock.items())])

        representatives = set(self.representative)
        classes = collections.Counter((fault[3], fault[4]) for fault in self.fault_list)
        collapsed = collections.Counter((self.fault_list[number][3], self.fault_list[number][4]) for number in representatives)
        rows = [(f"{label} {cause}" if cause != "-" else label, classes[key], collapsed[key])
                for key in sorted(classes) for label, cause in [key]]
        table("FAULTS BY PRE-CLASS (uncollapsed, collapsed)",
              rows + [("total", len(self.fault_list), len(representatives))])
        table("PRE-CLASSES FROM CLOCK AND SHIFT PATHS (uncollapsed)",
              [(f"{label} {cause if cause != '-' else ''}".strip() + f", {reason}", count)
               for (label, cause, reason), count in sorted(self.reasons.items(), key=str) if label])
        table("EQUIVALENCE", [("pairs kept apart by pre-class", self.kept_apart)])

        shadow_faults = [number for number, fault in enumerate(self.fault_list) if fault[4] == "macro-input"]
        shadow_cells = collections.Counter(self.instances[self.fault_list[number][0]].cell for number in shadow_faults)
        share = 100.0 * len(shadow_faults) / max(1, len(self.fault_list))
        table("MACRO SHADOW", [
            ("buffers and inverters feeding only macro inputs", self.shadow_buffers),
            ("cell inputs on macro outputs", self.shadow_inputs),
            ("pin faults observed only at macro inputs", len(shadow_faults)),
            ("same, collapsed", len([n for n in shadow_faults if self.representative[n] == n])),
            ("share of all pin faults, percent", f"{share:.2f}"),
        ])
        if shadow_cells:
            table("MACRO SHADOW FAULTS BY CELL", sorted(shadow_cells.items(), key=lambda item: (-item[1], item[0]))[:20])

        steps = []
        previous = 0.0
        for step, elapsed in self.timings:
            steps.append((step, f"{elapsed - previous:.1f}"))
            previous = elapsed
        table("RUN TIME (seconds)", steps + [("total", f"{previous:.1f}")])
        return "\n".join(lines)

    def run(self):
        self.read()
        self.connect()
        self.trace_clocks()
        self.trace_scan_enable()
        self.check_chains()
        self.classify_flops()
        self.downstream()
        self.build()
        self.faults()
        self.collapse()
        self.shadow()
        self.write()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build the stuck-at test model, fault list and chain table of a scan netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    for path in [args.netlist, args.chains] + args.libs:
        if not os.path.isfile(path):
            print(f"model: no file {path}", file=sys.stderr)
            return 1
    builder = Builder(args)
    try:
        builder.run()
    except (ModelError, LibertyError, NetlistError) as error:
        print(f"model: FAIL {error}", file=sys.stderr)
        return 1
    print(f"model: {len(builder.gates)} gates, {len(builder.fault_list)} faults "
          f"({len(set(builder.representative))} collapsed) in {time.time() - builder.started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
