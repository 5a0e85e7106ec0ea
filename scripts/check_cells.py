#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from scan_shift import cell_model, group_body, liberty_cells, netlist_masters, open_text  # noqa: E402

FUNCTION_ATTRIBUTES = r"(function|state_function|next_state|clocked_on|clear|preset|enable|data_in)"


# LIBERTY TEXT

def cell_span(text, name):
    match = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text, re.M)
    if not match:
        return None
    body = group_body(text, match.end() - 1)
    return match.end(), match.end() + len(body)


def swap_tokens(text, first, second):
    def pattern(token):
        return r"\b" + re.escape(token) + r"\b" if re.match(r"\w", token) else re.escape(token)
    combined = re.compile(f"({pattern(first)})|({pattern(second)})")
    return combined.sub(lambda match: second if match.group(1) else first, text)


def misread_libraries(libs, misread, work):
    # A copy of the one Liberty file that holds the cell is written with two tokens swapped in
    # that cell's functions and state table, and read in place of the original.
    cell, tokens = misread.split(":", 1)
    first, second = tokens.split(",")
    for index, path in enumerate(libs):
        with open_text(path) as handle:
            text = handle.read()
        span = cell_span(text, cell)
        if not span:
            continue
        start, end = span
        body = text[start:end]
        changed = re.sub(FUNCTION_ATTRIBUTES + r"(\s*:\s*)\"([^\"]*)\"",
                         lambda match: match.group(1) + match.group(2) + '"' + swap_tokens(match.group(3), first, second) + '"',
                         body)
        changed = re.sub(r"(statetable\s*\()([^)]*)(\))",
                         lambda match: match.group(1) + swap_tokens(match.group(2), first, second) + match.group(3),
                         changed)
        changed = re.sub(r"(\btable\s*:\s*)\"([^\"]*)\"",
                         lambda match: match.group(1) + '"' + swap_tokens(match.group(2), first, second) + '"',
                         changed)
        if changed == body:
            sys.exit(f"misread of {cell} changes nothing: no {first} or {second} in its functions")
        copy = os.path.join(work, "misread_" + os.path.basename(path).removesuffix(".gz"))
        with open(copy, "w") as handle:
            handle.write(text[:start] + changed + text[end:])
        return libs[:index] + [copy] + libs[index + 1:], path
    sys.exit(f"no Liberty file holds {cell}")


def liberty_extras(libs, names):
    # The scan shift reader keeps quoted attributes only, so the unquoted ones that decide a
    # cell's class are read here.
    extras = {}
    for path in libs:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name not in names or name in extras:
                continue
            body = group_body(text, match.end() - 1)
            clock_pins = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gate_clock_pin\s*:\s*true", body)
            extras[name] = {
                "latch": bool(re.search(r"\blatch\s*\(", body)),
                "statetable": bool(re.search(r"\bstatetable\s*\(", body)),
                "clock_pin": clock_pins[0] if clock_pins else None,
            }
    return extras


def boolean(function, values):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


# KIT MODELS

def kit_modules(folder):
    modules = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    pins[name.strip()] = direction
            modules[match.group(1)] = {"file": path, "pins": pins}
    return modules


def kit_name(kind):
    return re.sub(r"_75t_(L|SL|R)$", "_75t_R", kind)


# STIMULUS
# Each step gives every input pin a value. The clock and the data never change in the same step,
# so no sequence depends on the order of events within a time step.

def vectors(count):
    return [[(value >> bit) & 1 for bit in range(count)] for value in range(1 << count)]


def flop_steps(inputs, ff):
    clock = re.findall(r"\w+", ff["clocked_on"])
    asynchronous = sorted({pin for key in ("clear", "preset") if key in ff for pin in re.findall(r"\w+", ff[key])})
    data = [pin for pin in inputs if pin not in clock and pin not in asynchronous]
    clock_levels = {}
    for level in (0, 1):
        for values in vectors(len(clock)):
            if boolean(ff["clocked_on"], zip(clock, values)) == level:
                clock_levels[level] = dict(zip(clock, values))
                break
    idle = None
    for values in vectors(len(asynchronous)):
        assignment = dict(zip(asynchronous, values))
        if not any(boolean(ff[key], assignment) for key in ("clear", "preset") if key in ff):
            idle = assignment
            break
    if len(clock_levels) < 2 or idle is None:
        return None
    low, high = clock_levels[0], clock_levels[1]
    steps = []

    def step(data_values, clock_values, async_values):
        steps.append({**dict(zip(data, data_values)), **clock_values, **async_values})

    # every data combination captured after every other
    for first in vectors(len(data)):
        for second in vectors(len(data)):
            inverted = [1 - bit for bit in second]
            step(first, low, idle)
            step(first, high, idle)
            step(first, low, idle)
            step(second, low, idle)
            step(second, high, idle)
            step(inverted, high, idle)
            step(inverted, low, idle)

    # asynchronous pins alone and together, with the clock low and high, released in each order
    for first in vectors(len(data)):
        for assertion in vectors(len(asynchronous)):
            active = dict(zip(asynchronous, assertion))
            if active == idle:
                continue
            for clock_first in (low, high):
                step(first, low, idle)
                step(first, high, idle)
                step(first, clock_first, idle)
                step(first, clock_first, active)
                step(first, high if clock_first is low else low, active)
                step(first, high, active)
                step([1 - bit for bit in first], high, active)
                step([1 - bit for bit in first], low, active)
                step(first, low, active)
                step(first, clock_first, active)
                for pin in asynchronous:
                    if active[pin] != idle[pin]:
                        partial = dict(active)
                        partial[pin] = idle[pin]
                        step(first, clock_first, partial)
                        step(first, clock_first, active)
                step(first, clock_first, idle)
                step(first, low, idle)
    return steps


def gate_steps(inputs, clock):
    enables = [pin for pin in inputs if pin != clock]
    steps = []
    for first in vectors(len(enables)):
        for second in vectors(len(enables)):
            steps.append({**dict(zip(enables, second)), clock: 0})
            steps.append({**dict(zip(enables, first)), clock: 0})
            steps.append({**dict(zip(enables, first)), clock: 1})
            steps.append({**dict(zip(enables, second)), clock: 1})
            steps.append({**dict(zip(enables, first)), clock: 1})
            steps.append({**dict(zip(enables, first)), clock: 0})
            steps.append({**dict(zip(enables, second)), clock: 0})
            steps.append({**dict(zip(enables, second)), clock: 1})
            steps.append({**dict(zip(enables, second)), clock: 0})
    return steps


# CELL KINDS

class Kind:
    def __init__(self, name):
        self.name = name
        self.kit = kit_name(name)
        self.inputs = []
        self.outputs = []
        self.category = None
        self.steps = []
        self.problems = []
        self.bench_mismatches = []
        self.tool_mismatches = []
        self.tool_compared = False


def classify(kind, cell, extras, kit):
    pins = cell["pins"]
    kind.inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
    kind.outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
    model = kit.get(kind.kit)
    if model is None:
        kind.problems.append(f"no kit model {kind.kit}")
        return
    kit_inputs = sorted(pin for pin, direction in model["pins"].items() if direction == "input")
    kit_outputs = sorted(pin for pin, direction in model["pins"].items() if direction == "output")
    if kit_inputs != sorted(kind.inputs) or kit_outputs != sorted(kind.outputs):
        kind.problems.append(f"pins differ: Liberty {sorted(kind.inputs)} {sorted(kind.outputs)}, "
                             f"kit {kit_inputs} {kit_outputs}")
        return
    if extras["latch"]:
        kind.problems.append("latch: no sequence is defined for it")
    elif cell["gate"]:
        kind.category = "clock gate"
        if extras["clock_pin"] not in kind.inputs:
            kind.problems.append("no clock pin marked in the Liberty")
            return
        kind.clock = extras["clock_pin"]
        kind.steps = gate_steps(kind.inputs, kind.clock)
    elif cell["ff"]:
        kind.category = "flop"
        kind.steps = flop_steps(kind.inputs, cell["ff"])
        if kind.steps is None:
            kind.problems.append("no clock or idle asynchronous levels found")
    elif extras["statetable"]:
        kind.problems.append("state table outside a clock gate")
    elif all(pins[pin]["function"] for pin in kind.outputs):
        kind.category = "combinational"
        kind.steps = [dict(zip(kind.inputs, values)) for values in vectors(len(kind.inputs))]
    else:
        kind.problems.append("an output has no function")


# TESTBENCH

def port_list(kind, values, outputs):
    connections = [f".{pin}({values}[{index}])" for index, pin in enumerate(kind.inputs)]
    connections += [f".{pin}({outputs}[{index}])" for index, pin in enumerate(kind.outputs)]
    return ", ".join(connections)


def testbench(kinds):
    lines = ["`timescale 1ns/10ps", "module check_cells_tb;"]
    longest = max(len(kind.steps) for kind in kinds)
    for number, kind in enumerate(kinds):
        width = max(1, len(kind.inputs))
        outputs = len(kind.outputs)
        lines.append(f"  reg [{width - 1}:0] in_{number};")
        lines.append(f"  wire [{outputs - 1}:0] kit_{number}, bench_{number};")
        lines.append(f"  {kind.kit} kit_cell_{number} ({port_list(kind, f'in_{number}', f'kit_{number}')});")
        lines.append(f"  bench_{kind.name} bench_cell_{number} ({port_list(kind, f'in_{number}', f'bench_{number}')});")
        lines.append(f"  reg [{width - 1}:0] steps_{number} [0:{len(kind.steps) - 1}];")
        lines.append(f"  integer step_{number};")
        lines.append("  initial begin")
        for index, step in enumerate(kind.steps):
            bits = "".join(str(step[pin]) for pin in reversed(kind.inputs)) or "0"
            lines.append(f"    steps_{number}[{index}] = {width}'b{bits};")
        lines.append(f"    for (step_{number} = 0; step_{number} < {len(kind.steps)}; step_{number} = step_{number} + 1) begin")
        lines.append(f"      in_{number} = steps_{number}[step_{number}];")
        lines.append("      #1;")
        lines.append(f"      $display(\"cell {number} %0d %b %b\", step_{number}, kit_{number}, bench_{number});")
        lines.append("    end")
        lines.append("  end")
    lines += [
        "  initial begin",
        f"    #{longest + 2};",
        "    $display(\"cells done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines)


def bench_models(kinds, cells):
    text = []
    for kind in kinds:
        model = cell_model(kind.name, cells[kind.name])
        text.append(re.sub(r"^module \w+", f"module bench_{kind.name}", model, count=1))
    return "\n\n".join(text) + "\n"


# ATPG TOOL'S READING
# The tool reads the cells with dft/liberty.py and evaluates its postfix programs with
# dft/faultsim.py, so its predictions here come from the same code as its patterns.

def load_tool():
    sys.path.insert(0, ROOT)
    from dft.liberty import read_cells
    from dft.faultsim import evaluate
    return read_cells, evaluate


def read_tool_cells(read_cells, libs, names):
    # One cell that the tool refuses would stop the whole read, so the names are halved until the
    # refused cells stand alone.
    try:
        return read_cells(libs, names), {}
    except Exception as error:
        if len(names) == 1:
            return {}, {next(iter(names)): f"{type(error).__name__}: {error}"}
    ordered = sorted(names)
    cells, errors = read_tool_cells(read_cells, libs, set(ordered[:len(ordered) // 2]))
    more_cells, more_errors = read_tool_cells(read_cells, libs, set(ordered[len(ordered) // 2:]))
    return {**cells, **more_cells}, {**errors, **more_errors}


def program_text(program):
    return program if isinstance(program, str) else " ".join(str(token) for token in program)


class ToolCell:
    def __init__(self, cell, evaluate):
        self.cell = cell
        self.evaluate = evaluate

    def run(self, program, values):
        return self.evaluate(program_text(program), [values[pin] for pin in self.cell.inputs])

    def output(self, pin, values, state):
        # Outputs are programs over the inputs followed by the storage names: the ff's state and
        # its inverse, or the clock gate's latch.
        storage = {}
        if self.cell.ff:
            storage = {self.cell.ff["state"]: state, self.cell.ff["inverse"]: None if state is None else 1 - state}
        elif self.cell.clock_gate:
            storage = {self.cell.clock_gate["state"]: state}
        operands = [values[name] if name in values else storage[name] for name in self.cell.operands]
        return self.evaluate(program_text(self.cell.outputs[pin]), operands)


def tool_predictions(kind, cell, evaluate):
    tool = ToolCell(cell, evaluate)
    if sorted(cell.inputs) != sorted(kind.inputs):
        raise ValueError(f"tool's inputs {cell.inputs}, Liberty {kind.inputs}")
    missing = [pin for pin in kind.outputs if (cell.outputs or {}).get(pin) is None]
    if missing:
        raise ValueError(f"tool has no function for {missing}")
    predictions = []
    if kind.category == "combinational":
        for values in kind.steps:
            predictions.append([tool.output(pin, values, None) for pin in kind.outputs])
    elif kind.category == "clock gate":
        gate = cell.clock_gate
        if not gate or gate["clock"] != kind.clock:
            raise ValueError(f"tool's clock gate {gate}, Liberty clock pin {kind.clock}")
        latch = None
        for values in kind.steps:
            if values[gate["clock"]] == gate.get("transparent_level", 0):
                latch = tool.run(gate["enable"], values)
            predictions.append([tool.output(pin, values, latch) for pin in kind.outputs])
    else:
        ff = cell.ff
        if not ff:
            raise ValueError("tool reads no ff group")
        state = None
        previous = None
        for values in kind.steps:
            clear = tool.run(ff["clear"], values) if ff.get("clear") else 0
            preset = tool.run(ff["preset"], values) if ff.get("preset") else 0
            if clear == 1 and preset == 1:
                state = {"L": 0, "H": 1, "N": state, "T": None if state is None else 1 - state}.get(ff.get("clear_preset_var1"))
            elif clear == 1:
                state = 0
            elif preset == 1:
                state = 1
            elif clear is None or preset is None:
                state = None
            elif previous is not None and tool.run(ff["clocked_on"], previous) == 0 and tool.run(ff["clocked_on"], values) == 1:
                state = tool.run(ff["next_state"], values)
            predictions.append([tool.output(pin, values, state) for pin in kind.outputs])
            previous = values
    return predictions


# RESULTS

def bit_text(values):
    return "".join("x" if value is None else str(value) for value in reversed(values))


def read_simulation(output):
    seen = {}
    for line in output.splitlines():
        match = re.match(r"cell (\d+) (\d+) (\S+) (\S+)$", line.strip())
        if match:
            seen[(int(match.group(1)), int(match.group(2)))] = (match.group(3).lower(), match.group(4).lower())
    return seen


def main():
    parser = argparse.ArgumentParser(description="Cell kinds of a netlist against the kit's Verilog models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tabora_rcb")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the cells")
    parser.add_argument("--models", nargs="+", default=[], help="macro models, left out of the check")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", help="report file, beside the bench by default")
    parser.add_argument("--misread", help="CELL:TOKEN,TOKEN swaps two tokens in that cell's Liberty functions")
    parser.add_argument("--without-tool", action="store_true",
                        help="leave the ATPG tool's reading out, which fails the check")
    args = parser.parse_args()
    started = time.time()

    os.makedirs(args.work, exist_ok=True)
    libs = list(args.libs)
    misread_file = None
    if args.misread:
        libs, misread_file = misread_libraries(libs, args.misread, args.work)

    masters, _ = netlist_masters(args.netlist, args.top)
    macros = set()
    for path in args.models:
        with open(path) as handle:
            macros |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    wanted = masters - macros
    cells = liberty_cells(libs, wanted)
    physical = {name for name in wanted - set(cells) if re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    kit = kit_modules(args.kit)
    extras = liberty_extras(libs, set(cells))

    kinds = []
    for name in sorted(wanted - physical):
        kind = Kind(name)
        kinds.append(kind)
        if name not in cells:
            kind.problems.append("no Liberty cell")
            continue
        classify(kind, cells[name], extras[name], kit)
    simulated = [kind for kind in kinds if not kind.problems]

    # SIMULATION
    models = os.path.join(args.work, "bench_cells.v")
    with open(models, "w") as handle:
        handle.write(bench_models(simulated, cells))
    bench = os.path.join(args.work, "check_cells_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(simulated) + "\n")
    kit_files = sorted({kit[kind.kit]["file"] for kind in simulated})
    files = os.path.abspath(os.path.join(args.work, "files.f"))
    with open(files, "w") as handle:
        for path in [*kit_files, models, bench]:
            handle.write(os.path.abspath(path) + "\n")
    command = args.simulator.format(top="check_cells_tb", files=files)
    simulation_started = time.time()
    run = subprocess.run(shlex.split(command), cwd=args.work, capture_output=True, text=True)
    simulation_time = time.time() - simulation_started
    output = run.stdout + run.stderr
    with open(os.path.join(args.work, "simulation.log"), "w") as handle:
        handle.write(output)
    simulation_failed = run.returncode != 0 or "cells done" not in output
    results = read_simulation(output)

    # TOOL
    tool_error = None
    tool_cells = {}
    tool_refused = {}
    evaluate = None
    if args.without_tool:
        tool_error = "left out on request"
    else:
        try:
            read_cells, evaluate = load_tool()
            tool_cells, tool_refused = read_tool_cells(read_cells, libs, set(cells))
        except Exception as error:
            tool_error = f"{type(error).__name__}: {error}"

    # COMPARISON
    for number, kind in enumerate(simulated):
        if simulation_failed:
            kind.problems.append("simulation failed")
            continue
        predictions = None
        if tool_error is None:
            if kind.name in tool_refused:
                kind.problems.append(f"the tool cannot read this cell: {tool_refused[kind.name]}")
            elif kind.name not in tool_cells:
                kind.problems.append("the tool did not read this cell")
            else:
                try:
                    predictions = tool_predictions(kind, tool_cells[kind.name], evaluate)
                    kind.tool_compared = True
                except Exception as error:
                    kind.problems.append(f"tool's reading not comparable: {type(error).__name__}: {error}")
        for index, step in enumerate(kind.steps):
            if (number, index) not in results:
                kind.problems.append(f"step {index} missing from the simulation")
                break
            kit_bits, bench_bits = results[(number, index)]
            applied = "".join(f"{pin}={step[pin]} " for pin in kind.inputs).strip()
            if kit_bits != bench_bits:
                kind.bench_mismatches.append(f"step {index} ({applied}): kit {kit_bits}, bench {bench_bits}")
            if predictions is not None:
                tool_bits = bit_text(predictions[index])
                if tool_bits != kit_bits:
                    kind.tool_mismatches.append(f"step {index} ({applied}): kit {kit_bits}, tool {tool_bits}")

    # REPORT
    report_path = args.report or os.path.join(args.work, "check_cells.rpt")
    lines = []
    failed = []
    for kind in kinds:
        model = kind.kit + ("" if kind.kit == kind.name else " (RVT model)")
        applied = {"combinational": "vectors", "flop": "steps", "clock gate": "steps"}.get(kind.category, "-")
        if kind.problems or kind.bench_mismatches or kind.tool_mismatches or not kind.tool_compared:
            failed.append(kind)
            result = "FAIL"
        else:
            result = "pass"
        bench_result = str(len(kind.bench_mismatches)) if kind.steps and not simulation_failed else "-"
        tool_result = str(len(kind.tool_mismatches)) if kind.tool_compared else "-"
        lines.append(f"{kind.name:<28} {model:<38} {kind.category or '-':<13} {len(kind.inputs):>6} "
                     f"{len(kind.steps):>6} {applied:<8} {bench_result:>10} {tool_result:>10}  {result}")
    header = [
        f"netlist {args.netlist}",
        f"cell kinds {len(kinds)} (macros apart: {', '.join(sorted(masters & macros)) or 'none'}; "
        f"physical only: {', '.join(sorted(physical)) or 'none'})",
        f"Liberty {' '.join(libs)}",
        f"kit models {args.kit}",
        f"misread {args.misread} in a copy of {misread_file}" if args.misread else "misread none",
        f"ATPG tool's reading: {'dft/liberty.py read_cells, dft/faultsim.py evaluate' if tool_error is None else 'NOT COMPARED, ' + tool_error}",
        f"simulation {'FAILED' if simulation_failed else 'ran'} in {simulation_time:.1f} s: {command}",
        "",
        "mismatches against the kit model, by the bench's models and by the ATPG tool's reading",
        f"{'kind':<28} {'kit model':<38} {'class':<13} {'inputs':>6} {'applied':>15} {'bench':>10} {'tool':>10}  result",
    ]
    details = []
    for kind in failed:
        details.append(f"FAIL {kind.name}")
        for problem in kind.problems:
            details.append(f"  {problem}")
        for mismatch in kind.bench_mismatches[:8]:
            details.append(f"  bench {mismatch}")
        for mismatch in kind.tool_mismatches[:8]:
            details.append(f"  tool {mismatch}")
        if tool_error is None and not kind.tool_compared and not kind.problems:
            details.append("  tool's reading not compared")
    counts = {}
    for kind in kinds:
        counts[kind.category or "not compared"] = counts.get(kind.category or "not compared", 0) + 1
    summary = [
        "",
        "kinds by class: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())),
        f"vectors and steps applied: {sum(len(kind.steps) for kind in kinds)}",
        f"kinds failed: {len(failed)} of {len(kinds)}",
        f"run time {time.time() - started:.1f} s",
    ]
    text = "\n".join(header + lines + summary + ([""] + details if details else []))
    with open(report_path, "w") as handle:
        handle.write(text + "\n")
    print("\n".join(header[:7] + summary))
    for line in details[:60]:
        print(line)
    passed = not failed and not simulation_failed and tool_error is None
    print("failed kinds: " + (" ".join(kind.name for kind in failed) or "none"))
    print("cell check " + ("passed" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
