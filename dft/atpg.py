#!/usr/bin/env python3
import argparse
import hashlib
import multiprocessing
import os
import resource
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import faultsim  # noqa: E402
from faultsim import OBSERVE_ALL, OBSERVE_INTERNAL, OBSERVE_PORTS  # noqa: E402
from shift import EnableProof, read_chain_table  # noqa: E402

MASK = (1 << 64) - 1
CLASS_ORDER = ("DT", "UD", "AU", "ND")
SUBCLASS_ORDER = ("DS", "DI", "UU", "UT", "UB", "UR", "AU", "AB", "NT")


# RANDOM SOURCE

class SplitMix:
    def __init__(self, seed):
        self.state = seed & MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK
        return z ^ (z >> 31)

    def bits(self, count):
        value = 0
        for _ in range((count + 63) // 64):
            value = (value << 64) | self.next()
        return format(value & ((1 << count) - 1), "0%db" % count).encode()


# SOURCE MODES
# Each mode says which sources are X and which observe kinds count.

MODES = {
    "internal": ({"input", "macro", "unknown"}, OBSERVE_INTERNAL),
    "ports": ({"macro", "unknown"}, OBSERVE_PORTS),
    "free": (set(), OBSERVE_ALL),
}


class Design:
    def __init__(self, model, faults):
        self.model = model
        self.faults = faults
        nets = len(model.net_names)
        self.driver = [-1] * nets
        self.fanout = [[] for _ in range(nets)]
        for index, (out, _, _, inputs, _) in enumerate(model.gates):
            self.driver[out] = index
            for net in set(inputs):
                self.fanout[net].append(index)
        self.source_of_net = {}
        for index, (net, _, _) in enumerate(model.sources):
            self.source_of_net[net] = index
        self.observe_kinds_of_net = {}
        for net, kind, _ in model.observes:
            self.observe_kinds_of_net.setdefault(net, set()).add(kind)
        self.tokens = {}
        for _, _, _, _, program in model.gates:
            if program not in self.tokens:
                self.tokens[program] = program.split()
        self.capture_clk = None
        for index, (_, kind, label) in enumerate(model.sources):
            if kind == "control" and label == "capture_clk":
                self.capture_clk = index

    def template(self, mode):
        x_kinds = MODES[mode][0]
        chars = bytearray()
        fixed = []
        for index, (_, kind, _) in enumerate(self.model.sources):
            if kind in x_kinds:
                chars += b"X"
                fixed.append(index)
            elif kind == "const0":
                chars += b"0"
                fixed.append(index)
            elif kind == "const1":
                chars += b"1"
                fixed.append(index)
            else:
                chars += b"-"
        return bytes(chars), fixed

    def fill(self, rng, template, fixed, cube=None):
        pattern = bytearray(rng.bits(len(template)))
        for index in fixed:
            pattern[index] = template[index]
        if cube:
            for index, value in cube.items():
                pattern[index] = value
        return bytes(pattern)


# SAT ENCODING

TRUE = 1
FALSE = -1


class Encoder:
    def __init__(self):
        self.clauses = [[TRUE]]
        self.variables = 1
        self.hashed = {}

    def new(self):
        self.variables += 1
        return self.variables

    def conj(self, a, b):
        if a == FALSE or b == FALSE or a == -b:
            return FALSE
        if a == TRUE or a == b:
            return b
        if b == TRUE:
            return a
        key = (a, b) if a < b else (b, a)
        z = self.hashed.get(key)
        if z is None:
            z = self.new()
            self.clauses += [[-z, a], [-z, b], [z, -a, -b]]
            self.hashed[key] = z
        return z

    def disj(self, a, b):
        return -self.conj(-a, -b)

    def xor(self, a, b):
        if a in (TRUE, FALSE):
            return -b if a == TRUE else b
        if b in (TRUE, FALSE):
            return -a if b == TRUE else a
        if a == b:
            return FALSE
        if a == -b:
            return TRUE
        key = ("x", a, b) if a < b else ("x", b, a)
        z = self.hashed.get(key)
        if z is None:
            z = self.new()
            self.clauses += [[-z, a, b], [-z, -a, -b], [z, -a, b], [z, a, -b]]
            self.hashed[key] = z
        return z

    # Two rails (one, zero); a binary net has zero == -one, an X net has both FALSE.
    def run(self, tokens, operands):
        stack = []
        for token in tokens:
            if token[0] == "a":
                stack.append(operands[int(token[1:])])
            elif token == "~":
                one, zero = stack.pop()
                stack.append((zero, one))
            elif token == "0":
                stack.append((FALSE, TRUE))
            elif token == "1":
                stack.append((TRUE, FALSE))
            else:
                b1, b0 = stack.pop()
                a1, a0 = stack.pop()
                binary = a0 == -a1 and b0 == -b1
                if token == "&":
                    one = self.conj(a1, b1)
                    zero = -one if binary else self.disj(a0, b0)
                elif token == "|":
                    one = self.disj(a1, b1)
                    zero = -one if binary else self.conj(a0, b0)
                elif binary:
                    one = self.xor(a1, b1)
                    zero = -one
                else:
                    one = self.disj(self.conj(a1, b0), self.conj(a0, b1))
                    zero = self.disj(self.conj(a1, b1), self.conj(a0, b0))
                stack.append((one, zero))
        return stack[0]


def fault_cone(design, fault):
    gates = set()
    work = []
    if fault.net >= 0:
        work.extend(design.fanout[fault.net])
    else:
        work.extend(gate for gate, _ in fault.branches)
    while work:
        gate = work.pop()
        if gate in gates:
            continue
        gates.add(gate)
        work.extend(design.fanout[design.model.gates[gate][0]])
    return sorted(gates)


def fanin_gates(design, gates):
    seen = set(gates)
    work = list(gates)
    while work:
        gate = work.pop()
        for net in design.model.gates[gate][3]:
            driver = design.driver[net]
            if driver >= 0 and driver not in seen:
                seen.add(driver)
                work.append(driver)
    return sorted(seen)


def solve(design, fault, mode, budget, solver_name):
    """Returns (status, cube): status SAT, UNSAT or ABORT; cube maps source index to b'0'/b'1'."""
    from pysat.solvers import Solver

    model = design.model
    x_kinds, kinds = MODES[mode]
    observed_names = {name for bit, name in enumerate(faultsim.OBSERVE_KINDS) if kinds >> bit & 1}
    stuck = (TRUE, FALSE) if fault.value else (FALSE, TRUE)

    cone = fault_cone(design, fault)
    cone_nets = set(model.gates[gate][0] for gate in cone)
    if fault.net >= 0:
        cone_nets.add(fault.net)
    targets = [net for net in sorted(cone_nets)
               if design.observe_kinds_of_net.get(net, set()) & observed_names]
    if not targets:
        return "UNSAT", None

    encoder = Encoder()
    good = {}
    source_vars = {}
    roots = list(cone)
    if fault.net >= 0 and design.driver[fault.net] >= 0:
        roots.append(design.driver[fault.net])
    for gate in fanin_gates(design, roots):
        out, _, _, inputs, program = model.gates[gate]
        for net in inputs:
            if net in good:
                continue
            source = design.source_of_net[net]
            kind = model.sources[source][1]
            if kind == "const0":
                good[net] = (FALSE, TRUE)
            elif kind == "const1":
                good[net] = (TRUE, FALSE)
            elif kind in x_kinds:
                good[net] = (FALSE, FALSE)
            else:
                variable = encoder.new()
                source_vars[source] = variable
                good[net] = (variable, -variable)
        good[out] = encoder.run(design.tokens[program], [good[net] for net in inputs])
    if fault.net >= 0 and fault.net not in good:
        source = design.source_of_net.get(fault.net)
        good[fault.net] = (FALSE, FALSE)
        if source is not None and model.sources[source][1] not in x_kinds:
            variable = encoder.new()
            source_vars[source] = variable
            good[fault.net] = (variable, -variable)

    faulty = {}
    if fault.net >= 0:
        faulty[fault.net] = stuck
    branch_of = {}
    for gate, index in fault.branches:
        branch_of[gate] = index
    for gate in cone:
        out, _, _, inputs, program = model.gates[gate]
        operands = [faulty.get(net, good[net]) for net in inputs]
        if gate in branch_of:
            operands[branch_of[gate]] = stuck
        faulty[out] = encoder.run(design.tokens[program], operands)

    differences = []
    for net in targets:
        g1, g0 = good[net]
        f1, f0 = faulty[net]
        difference = encoder.disj(encoder.conj(g1, f0), encoder.conj(g0, f1))
        if difference == TRUE:
            differences = [TRUE]
            break
        if difference != FALSE:
            differences.append(difference)
    if not differences:
        return "UNSAT", None
    encoder.clauses.append(differences)

    with Solver(name=solver_name, bootstrap_with=encoder.clauses) as solver:
        solver.conf_budget(budget)
        result = solver.solve_limited()
        if result is None:
            return "ABORT", None
        if not result:
            return "UNSAT", None
        values = solver.get_model()

    def truth(literal):
        if literal in (TRUE, FALSE):
            return literal == TRUE
        index = abs(literal) - 1
        value = index < len(values) and values[index] > 0
        return value if literal > 0 else not value

    def value_of(pair):
        return 1 if truth(pair[0]) else 0 if truth(pair[1]) else None

    observe = next(net for net in targets
                   if value_of(good[net]) is not None and value_of(faulty[net]) is not None
                   and value_of(good[net]) != value_of(faulty[net]))
    return "SAT", justify(design, fault, observe, good, faulty, value_of)


# CUBE JUSTIFICATION
# The SAT model assigns the whole fanin of the cone. Only the sources that force the good and
# the faulty value at one observe point are kept, so that cubes of different faults merge.

_trees = {}


def program_tree(program, tokens):
    tree = _trees.get(program)
    if tree is None:
        stack = []
        for token in tokens:
            if token[0] == "a":
                stack.append(("in", int(token[1:])))
            elif token in ("0", "1"):
                stack.append(("const", int(token)))
            elif token == "~":
                stack.append(("~", stack.pop()))
            else:
                b, a = stack.pop(), stack.pop()
                stack.append((token, a, b))
        tree = _trees[program] = stack[0]
    return tree


def tree_value(node, inputs):
    kind = node[0]
    if kind == "in":
        return inputs[node[1]]
    if kind == "const":
        return node[1]
    if kind == "~":
        value = tree_value(node[1], inputs)
        return None if value is None else 1 - value
    a, b = tree_value(node[1], inputs), tree_value(node[2], inputs)
    if kind == "&":
        return 0 if 0 in (a, b) else None if None in (a, b) else 1
    if kind == "|":
        return 1 if 1 in (a, b) else None if None in (a, b) else 0
    return None if None in (a, b) else a ^ b


def needed_inputs(node, inputs, needed):
    kind = node[0]
    if kind == "in":
        needed.add(node[1])
    elif kind == "~":
        needed_inputs(node[1], inputs, needed)
    elif kind in ("&", "|"):
        value = tree_value(node, inputs)
        controlling = 0 if kind == "&" else 1
        if value == controlling:
            child = node[1] if tree_value(node[1], inputs) == controlling else node[2]
            needed_inputs(child, inputs, needed)
        else:
            needed_inputs(node[1], inputs, needed)
            needed_inputs(node[2], inputs, needed)
    elif kind == "^":
        needed_inputs(node[1], inputs, needed)
        needed_inputs(node[2], inputs, needed)


def justify(design, fault, observe, good, faulty, value_of):
    model = design.model
    branch_of = dict(fault.branches)
    cube = {}
    seen = set()
    work = [(observe, False), (observe, True)]
    while work:
        net, in_faulty = work.pop()
        in_faulty = in_faulty and net in faulty
        if (net, in_faulty) in seen or (in_faulty and net == fault.net):
            continue
        seen.add((net, in_faulty))
        driver = design.driver[net]
        if driver < 0:
            source = design.source_of_net[net]
            if model.sources[source][1] in ("state", "control", "input", "macro", "unknown"):
                cube[source] = b"01"[value_of(good[net])]
            continue
        _, _, _, inputs, program = model.gates[driver]
        operands = [value_of(faulty[n]) if in_faulty and n in faulty else value_of(good[n])
                    for n in inputs]
        stuck_input = branch_of.get(driver, -1) if in_faulty else -1
        if stuck_input >= 0:
            operands[stuck_input] = fault.value
        needed = set()
        needed_inputs(program_tree(program, design.tokens[program]), operands, needed)
        for index in sorted(needed):
            if index != stuck_input:
                work.append((inputs[index], in_faulty))
    return cube


# LOCAL REDUNDANCY
# A cell pin that shares its net with another pin of the same cell is often redundant (OA332
# with A2 and A3 on one net). Such a fault leaves the cell function unchanged over every
# assignment of the cell's distinct input nets, so no mode can detect it, and solving its cone
# only spends the budget.

def binary_program(tokens, values):
    stack = []
    for token in tokens:
        if token[0] == "a":
            stack.append(values[int(token[1:])])
        elif token == "~":
            stack.append(1 - stack.pop())
        elif token in ("0", "1"):
            stack.append(int(token))
        else:
            b, a = stack.pop(), stack.pop()
            stack.append(a & b if token == "&" else a | b if token == "|" else a ^ b)
    return stack[0]


_local_cache = {}


def locally_redundant(design, fault):
    if fault.net >= 0 or not fault.branches:
        return False
    for gate, index in fault.branches:
        inputs, program = design.model.gates[gate][3], design.model.gates[gate][4]
        distinct = sorted(set(inputs))
        shape = tuple(distinct.index(net) for net in inputs)
        if len(distinct) == len(inputs) or len(distinct) > 12:
            return False
        key = (program, shape, index, fault.value)
        if key not in _local_cache:
            tokens = design.tokens[program]
            same = True
            for assignment in range(1 << len(distinct)):
                values = [assignment >> shape[k] & 1 for k in range(len(inputs))]
                good = binary_program(tokens, values)
                values[index] = fault.value
                if binary_program(tokens, values) != good:
                    same = False
                    break
            _local_cache[key] = same
        if not _local_cache[key]:
            return False
    return True


# Workers inherit the design by fork.
_design = None
_settings = None


def classify_fault(fault_id):
    design = _design
    budget, solver_name = _settings
    fault = design.faults[fault_id]
    started = time.time()
    result = {"id": fault_id, "cube": None, "calls": Counter()}
    if locally_redundant(design, fault):
        result.update(internal="UNSAT", free="UNSAT")
        result["calls"]["local UNSAT"] += 1
    else:
        for mode in ("internal", "free", "ports"):
            status, cube = solve(design, fault, mode, budget, solver_name)
            result["calls"][mode + " " + status] += 1
            result[mode] = status
            if mode != "free":
                result["cube" if mode == "internal" else "ports_cube"] = cube
            # internal UNSAT goes on to the free mode, free SAT on to the ports mode
            if status != ("UNSAT" if mode == "internal" else "SAT"):
                break
    result["seconds"] = time.time() - started
    return result


def target_cube(fault_id):
    budget, solver_name = _settings
    return solve(_design, _design.faults[fault_id], "internal", budget, solver_name)


def run_group(fault_ids, pool):
    if pool is None:
        return [classify_fault(fault_id) for fault_id in fault_ids]
    return pool.map(classify_fault, fault_ids, chunksize=1)


# COMPACTION

def merge_cubes(cubes, window, merged=None):
    merged = [] if merged is None else merged
    for cube in cubes:
        for candidate in merged[-window:]:
            small, large = (cube, candidate) if len(cube) < len(candidate) else (candidate, cube)
            if all(large.get(index, value) == value for index, value in small.items()):
                candidate.update(cube)
                break
        else:
            merged.append(dict(cube))
    return merged


def reverse_compact(simulator, patterns, targets):
    order = list(range(len(patterns) - 1, -1, -1))
    first = simulator.simulate([patterns[p] for p in order], targets)
    useful = sorted(set(order[position] for position in first if position >= 0))
    return [patterns[p] for p in useful]


# REPORTS

def write_patterns(path, model, patterns, expects, domains):
    lines = ["mode internal", "sources %d" % len(model.sources)]
    for index, (net, kind, label) in enumerate(model.sources):
        lines.append("source %d %d %s %s" % (index, net, kind, label))
    lines.append("observes %d" % len(model.observes))
    for index, (net, kind, label) in enumerate(model.observes):
        lines.append("observe %d %d %s %s" % (index, net, kind, label))
    for index, pattern in enumerate(patterns):
        lines.append("pattern %d %s" % (index, domains[index]))
        lines.append("load " + pattern.decode())
        lines.append("expect " + expects[index].decode())
    text = ("\n".join(lines) + "\n").encode()
    with open(path, "wb") as handle:
        handle.write(text)
    return hashlib.sha256(text).hexdigest()


def coverage_lines(title, classes, faults, collapsed_only):
    selected = [f for f in faults if not collapsed_only or f.rep == f.id]
    total = len(selected)
    counts = Counter(classes[f.id][0] for f in selected)
    subcounts = Counter((classes[f.id][0], classes[f.id][1]) for f in selected)
    untestable = counts["UD"]
    detected = counts["DT"]
    lines = ["%s faults %d" % (title, total)]
    for cls in CLASS_ORDER:
        lines.append("%s %s %d" % (title, cls, counts[cls]))
        for sub in SUBCLASS_ORDER:
            if subcounts[(cls, sub)]:
                lines.append("%s %s %s %d" % (title, cls, sub, subcounts[(cls, sub)]))
    test = 100.0 * detected / (total - untestable) if total > untestable else 0.0
    fault = 100.0 * detected / total if total else 0.0
    lines.append("%s test_coverage %.3f" % (title, test))
    lines.append("%s fault_coverage %.3f" % (title, fault))
    return lines, test


# MAIN FLOW

def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--group", type=int, default=64)
    parser.add_argument("--random-stop", type=int, default=64)
    parser.add_argument("--random-limit", type=int, default=1000000)
    parser.add_argument("--merge-window", type=int, default=1000)
    parser.add_argument("--no-top-up", dest="top_up", action="store_false")
    parser.add_argument("--solver", default="m22")
    parser.add_argument("--chains", help="chain table, for the chain test's proofs")
    parser.add_argument("--build")
    parser.add_argument("--log", action="store_true")
    args = parser.parse_args(argv)

    wall_start = time.time()
    cpu_start = time.process_time()
    log = (lambda text: print("%8.1f s  %s" % (time.time() - wall_start, text), flush=True)) \
        if args.log else (lambda text: None)

    model = faultsim.read_model(args.model)
    faults = faultsim.read_faults(args.faults, model)
    design = Design(model, faults)
    simulator = faultsim.Simulator(model, faults, threads=args.threads, folder=args.build)
    log("read %d nets, %d gates, %d sources, %d faults"
        % (len(model.net_names), len(model.gates), len(model.sources), len(faults)))

    # CHAIN TEST PROOFS
    shift_targets = [f.id for f in faults if f.rep == f.id and f.cls == "DI" and f.cause == "scan-enable"]
    shift_proven = set()
    if shift_targets:
        if not args.chains:
            raise SystemExit("scan enable faults need the chain table (--chains)")
        proof = EnableProof(model, simulator, read_chain_table(args.chains))
        shift_proven = proof.prove(faults, shift_targets)
    log("chain test: %d of %d scan enable faults shown detected" % (len(shift_proven), len(shift_targets)))

    rng = SplitMix(args.seed)
    template, fixed = design.template("internal")
    targets = [f.id for f in faults if f.rep == f.id and f.cls == "-"]
    detected_by = {}                 # target -> pattern index during generation

    # RANDOM PATTERNS
    random_patterns = []
    batches = 0
    while batches < args.random_limit:
        pending = [fault_id for fault_id in targets if fault_id not in detected_by]
        if not pending:
            break
        batch = [design.fill(rng, template, fixed) for _ in range(64)]
        batches += 1
        first = simulator.simulate(batch, pending)
        useful = sorted(set(position for position in first if position >= 0))
        renumber = {position: len(random_patterns) + k for k, position in enumerate(useful)}
        random_patterns.extend(batch[position] for position in useful)
        found = 0
        for fault_id, position in zip(pending, first):
            if position >= 0:
                detected_by[fault_id] = renumber[position]
                found += 1
        if found < args.random_stop:
            break
    log("random: %d batches, %d patterns kept, %d of %d targets detected"
        % (batches, len(random_patterns), len(detected_by), len(targets)))

    # DETERMINISTIC PATTERNS
    global _design, _settings
    _design = design
    _settings = (args.budget, args.solver)
    pool = None
    if args.threads > 1:
        pool = multiprocessing.get_context("fork").Pool(args.threads)
    sat_patterns = []
    sat_cubes = []
    results = {}
    calls = Counter()
    unconfirmed = []
    queue = [fault_id for fault_id in targets if fault_id not in detected_by]
    pending = list(queue)
    position = 0
    while position < len(queue):
        group = []
        while position < len(queue) and len(group) < args.group:
            if queue[position] not in detected_by:
                group.append(queue[position])
            position += 1
        if not group:
            break
        new_patterns = []
        for result in run_group(group, pool):
            results[result["id"]] = result
            calls.update(result["calls"])
            if result["internal"] == "SAT" and result["id"] not in detected_by:
                cube = result["cube"]
                new_patterns.append((result["id"], design.fill(rng, template, fixed, cube), cube))
        if new_patterns:
            base = len(random_patterns) + len(sat_patterns)
            first = simulator.simulate([p for _, p, _ in new_patterns], pending)
            for fault_id, found in zip(pending, first):
                if found >= 0:
                    detected_by[fault_id] = base + found
            pending = [fault_id for fault_id in pending if fault_id not in detected_by]
            for fault_id, pattern, cube in new_patterns:
                if fault_id not in detected_by:
                    unconfirmed.append(fault_id)
                sat_patterns.append(pattern)
                sat_cubes.append(cube)
        if args.log and (position // args.group) % 100 == 0:
            log("sat: %d of %d queued faults, %d patterns, %d detected"
                % (position, len(queue), len(sat_patterns), len(detected_by)))
    log("sat: %d patterns, calls %s" % (len(sat_patterns), dict(sorted(calls.items()))))
    if args.log:
        spent = Counter()
        for result in results.values():
            key = "/".join(result.get(mode, "-") for mode in ("internal", "free", "ports"))
            spent[key] += result["seconds"]
        log("sat seconds by outcome %s" % {key: round(value, 1) for key, value in spent.items()})
        for result in sorted(results.values(), key=lambda r: -r["seconds"])[:15]:
            fault = faults[result["id"]]
            log("slow fault %d %s %s %s %.2f s %s" % (fault.id, fault.instance, fault.cell,
                                                      fault.pin, result["seconds"],
                                                      result["internal"]))

    # COMPACTION
    merged = merge_cubes(sat_cubes, args.merge_window)
    compacted = random_patterns + [design.fill(rng, template, fixed, cube) for cube in merged]
    detected_targets = sorted(detected_by)
    first = simulator.simulate(compacted, detected_targets)
    lost = [fault_id for fault_id, found in zip(detected_targets, first) if found < 0]
    log("compaction: %d cubes merged into %d, %d faults lost to the new fill"
        % (len(sat_cubes), len(merged), len(lost)))

    # faults that only a random fill caught get cubes of their own
    if args.top_up and lost:
        if pool is None:
            extra = [target_cube(fault_id) for fault_id in lost]
        else:
            extra = pool.map(target_cube, lost, chunksize=1)
        for fault_id, (status, _) in zip(lost, extra):
            calls["compaction " + status] += 1
            # the simulator saw this fault detected, so the SAT model must find a test
            if status == "UNSAT":
                unconfirmed.append(fault_id)
        merge_cubes([cube for status, cube in extra if status == "SAT"], args.merge_window,
                    merged)
        compacted = random_patterns + [design.fill(rng, template, fixed, cube)
                                       for cube in merged]
        first = simulator.simulate(compacted, detected_targets)
        lost = [fault_id for fault_id, found in zip(detected_targets, first) if found < 0]
    if pool is not None:
        pool.close()
        pool.join()

    # a fault still lost gets its own pattern back
    generated = random_patterns + sat_patterns
    restored = sorted(set(detected_by[fault_id] for fault_id in lost))
    compacted += [generated[index] for index in restored]
    log("compaction: %d merged patterns, %d patterns restored for %d lost faults"
        % (len(merged), len(restored), len(lost)))
    final = reverse_compact(simulator, compacted, detected_targets)
    random_set = set(random_patterns)
    log("reverse-order simulation kept %d of %d patterns, %d of them random"
        % (len(final), len(compacted), sum(1 for pattern in final if pattern in random_set)))

    # FINAL FORWARD SIMULATION
    simulated = [f.id for f in faults if f.cls == "-"]
    first = dict(zip(simulated, simulator.simulate(final, simulated)))
    classes = {}
    for fault in faults:
        if fault.cls == "DI" and fault.cause == "scan-enable" and fault.rep not in shift_proven:
            classes[fault.id] = ("AU", "AU", "shift-only", "-")
        elif fault.cls == "DI":
            classes[fault.id] = ("DT", "DI", "-", "chain")
        elif fault.cls == "UU":
            classes[fault.id] = ("UD", "UU", "-", "-")
        elif fault.cls == "AU":
            classes[fault.id] = ("AU", "AU", fault.cause, "-")

    all_x = b"".join({"const0": b"0", "const1": b"1"}.get(kind, b"X")
                     for _, kind, _ in model.sources)
    constants = simulator.net_values(all_x)
    mismatched = []
    for fault_id in targets:
        fault = faults[fault_id]
        result = results.get(fault_id)
        if first[fault_id] >= 0:
            classes[fault_id] = ("DT", "DS", "-", first[fault_id])
        elif fault_id in detected_by:
            mismatched.append(fault_id)
            classes[fault_id] = ("ND", "NT", "lost-in-compaction", "-")
        elif result is None:
            classes[fault_id] = ("ND", "NT", "-", "-")
        elif result["internal"] == "ABORT":
            classes[fault_id] = ("ND", "AB", "internal", "-")
        elif result["internal"] == "SAT":
            classes[fault_id] = ("ND", "NT", "sat-unconfirmed", "-")
        elif result["free"] == "ABORT":
            classes[fault_id] = ("ND", "AB", "free", "-")
        elif result["free"] == "UNSAT":
            net = fault.net if fault.net >= 0 else \
                model.gates[fault.branches[0][0]][3][fault.branches[0][1]]
            if constants[net] == b"01"[fault.value]:
                classes[fault_id] = ("UD", "UT", "-", "-")
            elif simulator.blocked(constants, fault_id):
                classes[fault_id] = ("UD", "UB", "-", "-")
            else:
                classes[fault_id] = ("UD", "UR", "-", "-")
        elif result["ports"] == "ABORT":
            classes[fault_id] = ("ND", "AB", "ports", "-")
        elif result["ports"] == "SAT":
            classes[fault_id] = ("AU", "AU", "input-port", "-")
        else:
            classes[fault_id] = ("AU", "AU", "macro", "-")

    # members follow their representative, and a detected one must be seen by simulation
    equivalence_misses = []
    for fault in faults:
        if fault.id in classes:
            continue
        rep_class = classes[fault.rep]
        if rep_class[0] == "DT":
            if first[fault.id] >= 0:
                classes[fault.id] = ("DT", "DS", "-", first[fault.id])
            else:
                equivalence_misses.append(fault.id)
                classes[fault.id] = ("ND", "NT", "equivalence", "-")
        else:
            classes[fault.id] = (rep_class[0], rep_class[1], rep_class[2], "-")

    # PORTS COUNT
    ports_template, ports_fixed = design.template("ports")
    port_faults = [f.id for f in faults
                   if classes[f.id][0] == "AU" and classes[f.id][2] == "input-port"]
    port_patterns = {}
    for fault_id in targets:
        result = results.get(fault_id)
        if result and result.get("ports") == "SAT" and classes[fault_id][2] == "input-port":
            port_patterns[fault_id] = design.fill(rng, ports_template, ports_fixed,
                                                  result["ports_cube"])
    ports_detected = set()
    pattern_list = list(port_patterns.values())
    if pattern_list:
        found = simulator.simulate(pattern_list, port_faults, kinds=OBSERVE_PORTS)
        ports_detected = set(f for f, hit in zip(port_faults, found) if hit >= 0)
    ports_classes = dict(classes)
    for fault_id in ports_detected:
        ports_classes[fault_id] = ("DT", "DS", "-", "-")

    # OUTPUTS
    os.makedirs(args.out, exist_ok=True)
    expects = simulator.expect(final)
    domains = []
    for pattern in final:
        if design.capture_clk is None:
            domains.append("clk")
        else:
            domains.append("clk" if pattern[design.capture_clk] == b"1"[0] else "cfg_clk")
    digest = write_patterns(os.path.join(args.out, "patterns.txt"), model, final, expects,
                            domains)

    with open(os.path.join(args.out, "faults.rpt"), "w") as handle:
        for fault in faults:
            cls, sub, cause, pattern = classes[fault.id]
            handle.write("fault %d %s %s %s %s\n" % (fault.id, cls, sub, cause, pattern))

    wall = time.time() - wall_start
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    cpu = time.process_time() - cpu_start + usage.ru_utime + usage.ru_stime
    lines = ["design %s" % model.design]
    report_internal = []
    for title, table, collapsed in (("internal uncollapsed", classes, False),
                                    ("internal collapsed", classes, True),
                                    ("ports uncollapsed", ports_classes, False),
                                    ("ports collapsed", ports_classes, True)):
        block, test = coverage_lines(title, table, faults, collapsed)
        lines += block
        report_internal.append(test)
    for cls in ("AU", "ND"):
        table = Counter(classes[f.id][2] for f in faults if classes[f.id][0] == cls)
        for cause, count in sorted(table.items()):
            lines.append("%s_by_cause %s %d" % (cls, cause, count))
        table = Counter((classes[f.id][2], f.cell) for f in faults if classes[f.id][0] == cls)
        for (cause, cell), count in sorted(table.items()):
            lines.append("%s_by_cause_cell %s %s %d" % (cls, cause, cell, count))
    lines.append("ports_confirmed_collapsed %d" % sum(1 for f in ports_detected
                                                       if faults[f].rep == f))
    lines.append("patterns %d" % len(final))
    lines.append("patterns_clk %d" % domains.count("clk"))
    lines.append("patterns_cfg_clk %d" % domains.count("cfg_clk"))
    lines.append("random_patterns_kept %d" % len(random_patterns))
    lines.append("sat_patterns %d" % len(sat_patterns))
    lines.append("sat_cubes_merged %d" % len(merged))
    for key, count in sorted(calls.items()):
        lines.append("sat_calls %s %d" % (key.replace(" ", "_"), count))
    lines.append("sat_unconfirmed %d" % len(unconfirmed))
    lines.append("lost_in_compaction %d" % len(mismatched))
    lines.append("equivalence_misses %d" % len(equivalence_misses))
    lines.append("seed %d" % args.seed)
    lines.append("threads %d" % args.threads)
    lines.append("budget %d" % args.budget)
    lines.append("group %d" % args.group)
    lines.append("random_stop %d" % args.random_stop)
    lines.append("solver %s" % args.solver)
    lines.append("merge_window %d" % args.merge_window)
    lines.append("chain_test_scan_enable_proven %d of %d" % (len(shift_proven), len(shift_targets)))
    lines.append("top_up %s" % ("yes" if args.top_up else "no"))
    lines.append("cpu_seconds %.1f" % cpu)
    lines.append("wall_seconds %.1f" % wall)
    lines.append("patterns_sha256 %s" % digest)
    with open(os.path.join(args.out, "coverage.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log("internal test coverage %.3f%%, ports %.3f%%, %d patterns"
        % (report_internal[1], report_internal[3], len(final)))

    # the SAT model, the simulator and the fault collapsing must agree
    failures = [(name, count) for name, count in (("sat_unconfirmed", len(unconfirmed)),
                                                  ("lost_in_compaction", len(mismatched)),
                                                  ("equivalence_misses", len(equivalence_misses)))
                if count]
    for name, count in failures:
        print("atpg: FAIL %s %d" % (name, count), file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
