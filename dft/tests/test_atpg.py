import glob
import itertools
import os
import re
import shutil
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "dft"))

import atpg  # noqa: E402
import faultsim  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "dft")
LIB_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
LIBS = [os.path.join(LIB_DIR, name) for name in (
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
)]


# REFERENCE SIMULATION
# Written apart from the engine: plain Kleene logic over None for X.

def k_not(a):
    return None if a is None else 1 - a


def k_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a is None or b is None:
        return None
    return 1


def k_or(a, b):
    return k_not(k_and(k_not(a), k_not(b)))


def k_xor(a, b):
    return k_or(k_and(a, k_not(b)), k_and(k_not(a), b))


def reference_program(program, inputs):
    stack = []
    for token in program.split():
        if token.startswith("a"):
            stack.append(inputs[int(token[1:])])
        elif token in ("0", "1"):
            stack.append(int(token))
        elif token == "~":
            stack.append(k_not(stack.pop()))
        else:
            b, a = stack.pop(), stack.pop()
            stack.append({"&": k_and, "|": k_or, "^": k_xor}[token](a, b))
    assert len(stack) == 1
    return stack[0]


def reference_values(model, load, fault=None):
    values = {}
    for index, (net, _, _) in enumerate(model.sources):
        values[net] = {"0": 0, "1": 1}.get(load[index])
    if fault is not None and fault.net >= 0:
        values[fault.net] = fault.value
    overrides = dict(fault.branches) if fault is not None else {}
    for gate, (out, _, _, inputs, program) in enumerate(model.gates):
        operands = [values[net] for net in inputs]
        if gate in overrides:
            operands[overrides[gate]] = fault.value
        if fault is not None and out == fault.net:
            continue
        values[out] = reference_program(program, operands)
    return values


def reference_detects(model, load, fault, kinds=("capture",), good=None):
    good = good or reference_values(model, load)
    bad = reference_values(model, load, fault)
    return any(kind in kinds and good[net] is not None and bad[net] is not None
               and good[net] != bad[net] for net, kind, _ in model.observes)


# FAULT LISTS FOR HAND MODELS

def derive_faults(model, path):
    lines = []
    for gate, (out, instance, pin, inputs, _) in enumerate(model.gates):
        if pin == "capture":
            names = ["D"]
        elif pin == "enable":
            names = ["ENA", "SE"]
        else:
            names = ["A%d" % k for k in range(len(inputs))]
        for index, name in enumerate(names):
            for value in (0, 1):
                lines.append((instance, name, value, "inputs=%d:%d" % (gate, index)))
        if pin not in ("capture", "enable"):
            for value in (0, 1):
                lines.append((instance, pin, value, "net=%d" % out))
    for net, kind, label in model.sources:
        if kind == "state":
            for value in (0, 1):
                lines.append((label.split("/")[0], "QN", value, "net=%d" % net))
    with open(path, "w") as handle:
        for index, (instance, pin, value, site) in enumerate(lines):
            handle.write("fault %d %s CELL %s %d %d - - %s\n" % (index, instance, pin, value, index,
                                                                   site))


# RUNNING THE TOOL

class Run:
    def __init__(self, folder, model_path, faults_path):
        self.folder = folder
        self.model = faultsim.read_model(model_path)
        self.faults = faultsim.read_faults(faults_path, self.model)
        self.classes = {}
        with open(os.path.join(folder, "faults.rpt")) as handle:
            for line in handle:
                fields = line.split()
                assert fields[0] == "fault" and len(fields) == 6, line
                self.classes[int(fields[1])] = tuple(fields[2:])
        assert len(self.classes) == len(self.faults)
        self.coverage = {}
        with open(os.path.join(folder, "coverage.rpt")) as handle:
            for line in handle:
                fields = line.split()
                self.coverage[" ".join(fields[:-1])] = fields[-1]
        self.loads, self.expects = [], []
        with open(os.path.join(folder, "patterns.txt"), "rb") as handle:
            self.text = handle.read()
        for line in self.text.decode().splitlines():
            if line.startswith("load "):
                self.loads.append(line[5:])
            elif line.startswith("expect "):
                self.expects.append(line[7:])

    def lookup(self, instance, pin, value):
        for fault in self.faults:
            if (fault.instance, fault.pin, fault.value) == (instance, pin, value):
                return self.classes[fault.id]
        raise KeyError((instance, pin, value))

    def problems(self):
        """Checks the run against the reference simulation; returns a list of findings."""
        found = []
        for index, (load, expect) in enumerate(zip(self.loads, self.expects)):
            values = reference_values(self.model, load)
            for position, (net, kind, _) in enumerate(self.model.observes):
                wanted = values[net] if kind == "capture" else None
                text = "X" if wanted is None else str(wanted)
                if expect[position] != text:
                    found.append("pattern %d observe %d expects %s, reference %s"
                                 % (index, position, expect[position], text))
        for fault in self.faults:
            cls, sub, _, pattern = self.classes[fault.id]
            if sub == "DS" and not reference_detects(self.model, self.loads[int(pattern)], fault):
                found.append("fault %d not detected by pattern %s" % (fault.id, pattern))
            if cls == "UD" and sub in ("UR", "UB", "UT"):
                for load in self.loads:
                    if reference_detects(self.model, load, fault, ("capture", "output", "macro")):
                        found.append("undetectable fault %d detected" % fault.id)
                        break
        return found


def exhaustive_problems(run):
    """Checks the UD and AU proofs over every binary assignment of the sources."""
    model = run.model
    free = [index for index, (_, kind, _) in enumerate(model.sources)
            if kind not in ("const0", "const1")]
    assert len(free) <= 14, "model too large for an exhaustive check"
    base = ["0" if kind == "const0" else "1" if kind == "const1" else "X"
            for _, kind, _ in model.sources]
    checked = [f for f in run.faults if run.classes[f.id][0] in ("UD", "AU") and f.cls == "-"]
    seen_all, seen_ports = set(), set()
    every_kind = ("capture", "output", "macro")
    for assignment in range(1 << len(free)):
        load = list(base)
        for bit, index in enumerate(free):
            load[index] = str(assignment >> bit & 1)
        ports_load = ["X" if model.sources[i][1] in ("macro", "unknown") else value
                      for i, value in enumerate(load)]
        good = reference_values(model, load)
        ports_good = reference_values(model, ports_load)
        for fault in checked:
            if fault.id not in seen_all and \
                    reference_detects(model, load, fault, every_kind, good):
                seen_all.add(fault.id)
            if fault.id not in seen_ports and \
                    reference_detects(model, ports_load, fault, ("capture", "output"), ports_good):
                seen_ports.add(fault.id)
    found = []
    for fault in checked:
        cls, sub, cause, _ = run.classes[fault.id]
        if cls == "UD" and fault.id in seen_all:
            found.append("fault %d is %s but some assignment detects it" % (fault.id, sub))
        if cls == "AU" and fault.id not in seen_all:
            found.append("fault %d is AU but no assignment detects it" % fault.id)
        if cls == "AU" and (cause == "input-port") != (fault.id in seen_ports):
            found.append("fault %d has AU cause %s against the ports check" % (fault.id, cause))
    return found


def run_tool(folder, model_path, faults_path, seed=1, threads=1, budget=1000, extra=(),
             status=0):
    arguments = ["--model", model_path, "--faults", faults_path, "--out", str(folder),
                 "--seed", str(seed), "--threads", str(threads), "--budget", str(budget)]
    assert atpg.main(arguments + list(extra)) == status
    return Run(str(folder), model_path, faults_path)


@pytest.fixture
def mix(tmp_path):
    path = os.path.join(CASES, "mix.model")
    faults = str(tmp_path / "mix.faults")
    derive_faults(faultsim.read_model(path), faults)
    return path, faults


# PROGRAM EVALUATION

def test_evaluate_matches_reference():
    programs = ["a0 ~", "a0 a1 &", "a0 a1 |", "a0 a1 ^", "a0 a1 & a2 | ~", "a0 a1 ^ a2 ^",
                "a1 a2 & a0 & a1 a2 & ~ a3 & |", "0 a0 |", "1 a0 &", "a0 a1 a2 & | a0 ~ &"]
    for program in programs:
        for inputs in itertools.product((0, 1, None), repeat=4):
            assert faultsim.evaluate(program, list(inputs)) == reference_program(program, inputs), \
                (program, inputs)


def test_evaluate_rejects_bad_program():
    for program in ("a0 &", "a0 a1", "a0 a9 &", "a0 b1 &"):
        with pytest.raises(ValueError):
            faultsim.evaluate(program, [0, 1])


def test_bad_model_line_rejected(tmp_path):
    lines = open(os.path.join(CASES, "mix.model")).read().splitlines()
    broken = [line.replace(" : ", " ") if line.startswith("gate 3 ") else line for line in lines]
    path = tmp_path / "broken.model"
    path.write_text("\n".join(broken) + "\n")
    with pytest.raises(faultsim.ModelError):
        faultsim.read_model(str(path))


# CLASSES ON HAND MODELS

MIX_CLASSES = [
    (("u_r1", "Y", 0), ("UD", "UR", "-")),            # absorbed by the OR around it
    (("u_r1", "Y", 1), ("DT", "DS", "-")),
    (("u_and1", "A0", 1), ("UD", "UR", "-")),         # only seen while the clock gate is shut
    (("u_tie", "H", 1), ("UD", "UT", "-")),
    (("u_tie", "H", 0), ("DT", "DS", "-")),           # tie faults get the same proof
    (("u_blk", "A0", 0), ("UD", "UB", "-")),          # scan_en holds the AND at 0
    (("u_blk", "A0", 1), ("UD", "UB", "-")),
    (("u_blk", "Y", 0), ("UD", "UT", "-")),
    (("u_blk", "A1", 1), ("DT", "DS", "-")),
    (("u_xm", "A0", 1), ("AU", "AU", "macro")),       # macro output masks f1
    (("u_xm", "Y", 1), ("DT", "DS", "-")),
    (("u_pi", "A0", 0), ("AU", "AU", "input-port")),
    (("u_po", "Y", 1), ("AU", "AU", "input-port")),
    (("u_mb", "A0", 0), ("AU", "AU", "macro")),
    (("u_icg", "ENA", 0), ("DT", "DS", "-")),         # clock-gated capture
    (("u_icg", "SE", 0), ("UD", "UT", "-")),
    (("u_inv", "Y", 0), ("DT", "DS", "-")),           # cfg_clk domain only
    (("g0", "D", 1), ("DT", "DS", "-")),
]


@pytest.mark.parametrize("random_limit", ["1000000", "0"])
def test_mix_classes(tmp_path, mix, random_limit):
    run = run_tool(tmp_path / "out", *mix, extra=["--random-limit", random_limit])
    for key, wanted in MIX_CLASSES:
        assert run.lookup(*key)[:3] == wanted, key
    assert run.problems() == []
    domains = [line.split()[2] for line in run.text.decode().splitlines()
               if line.startswith("pattern ")]
    assert "clk" in domains and "cfg_clk" in domains
    assert run.coverage["ports_confirmed_collapsed"] == "14"
    assert float(run.coverage["ports uncollapsed test_coverage"]) > \
        float(run.coverage["internal uncollapsed test_coverage"])


@pytest.mark.parametrize("name", ["mix", "shared_pins"])
def test_proofs_hold_exhaustively(tmp_path, name):
    path = os.path.join(CASES, name + ".model")
    faults = str(tmp_path / "faults.txt")
    derive_faults(faultsim.read_model(path), faults)
    run = run_tool(tmp_path / "out", path, faults)
    assert run.problems() == []
    assert exhaustive_problems(run) == []


def test_checks_fail_on_bad_input(tmp_path):
    path = os.path.join(CASES, "shared_pins.model")
    faults = str(tmp_path / "faults.txt")
    derive_faults(faultsim.read_model(path), faults)
    run = run_tool(tmp_path / "out", path, faults)
    assert run.problems() == [] and exhaustive_problems(run) == []

    # one flipped expected bit
    expect = run.expects[0]
    position = next(i for i, c in enumerate(expect) if c in "01")
    run.expects[0] = expect[:position] + "10"[int(expect[position])] + expect[position + 1:]
    assert any("expects" in finding for finding in run.problems())
    run.expects[0] = expect

    # a detected fault relabelled redundant, and a redundant one relabelled AU
    detected = next(f.id for f in run.faults if run.classes[f.id][1] == "DS")
    redundant = next(f.id for f in run.faults if run.classes[f.id][1] == "UR")
    run.classes[detected] = ("UD", "UR", "-", "-")
    run.classes[redundant] = ("AU", "AU", "macro", "-")
    assert len(exhaustive_problems(run)) == 2


def test_shared_pins_are_redundant(tmp_path):
    path = os.path.join(CASES, "shared_pins.model")
    faults = str(tmp_path / "faults.txt")
    derive_faults(faultsim.read_model(path), faults)
    run = run_tool(tmp_path / "out", path, faults)
    assert run.lookup("u_oa", "A1", 0)[:2] == ("UD", "UR")
    assert run.lookup("u_oa", "A1", 1)[:2] == ("DT", "DS")
    assert run.lookup("u_ao", "A2", 1)[:2] == ("UD", "UR")
    assert run.coverage["sat_calls local_UNSAT"] == "4"


def test_gated_compare_needs_sat(tmp_path):
    path = os.path.join(CASES, "gated_compare.model")
    faults = str(tmp_path / "gated.faults")
    derive_faults(faultsim.read_model(path), faults)
    run = run_tool(tmp_path / "out", path, faults)
    assert int(run.coverage["sat_calls internal_SAT"]) > 0
    assert run.coverage["internal uncollapsed ND"] == "0"
    assert float(run.coverage["internal uncollapsed test_coverage"]) == 100.0
    assert run.problems() == []


def test_budget_spent_is_not_undetectable(tmp_path):
    path = os.path.join(CASES, "parity_pair.model")
    faults = str(tmp_path / "parity.faults")
    derive_faults(faultsim.read_model(path), faults)
    proved = run_tool(tmp_path / "proved", path, faults, budget=1000, extra=["--random-limit", "0"])
    short = run_tool(tmp_path / "short", path, faults, budget=1, extra=["--random-limit", "0"])
    assert proved.lookup("u_miss", "Y", 0)[:2] == ("UD", "UR")
    assert short.lookup("u_miss", "Y", 0)[:2] == ("ND", "AB")
    assert "UR" not in set(value[1] for value in short.classes.values())
    assert proved.problems() == [] and short.problems() == []


# REPEATABILITY

def test_repeatable_for_any_thread_count(tmp_path):
    path = os.path.join(CASES, "gated_compare.model")
    faults = str(tmp_path / "gated.faults")
    derive_faults(faultsim.read_model(path), faults)
    texts = []
    for name, threads in (("a", 1), ("b", 1), ("c", 3)):
        run = run_tool(tmp_path / name, path, faults, seed=7, threads=threads,
                       extra=["--random-limit", "1", "--group", "4"])
        texts.append(run.text)
    assert texts[0] == texts[1] == texts[2]
    other = run_tool(tmp_path / "d", path, faults, seed=8, extra=["--random-limit", "1",
                                                                   "--group", "4"])
    assert other.text != texts[0]


# PLANTED SIMULATOR ERROR

@pytest.mark.parametrize("wrong", [
    ("case OP_NOT: { word t = stack_one[top]; stack_one[top] = stack_zero[top]; "
     "stack_zero[top] = t; break; }", "case OP_NOT: break;"),
    ("stack_zero[top - 1] |= stack_zero[top];", "stack_zero[top - 1] &= stack_zero[top];"),
])
def test_planted_simulator_error_is_caught(tmp_path, mix, monkeypatch, wrong):
    text = open(faultsim.SOURCE).read()
    assert wrong[0] in text
    planted = tmp_path / "faultsim.cpp"
    planted.write_text(text.replace(wrong[0], wrong[1]))
    library = faultsim.load_library(str(tmp_path / "lib"), str(planted))
    monkeypatch.setattr(faultsim, "_library", library)
    arguments = ["--model", mix[0], "--faults", mix[1], "--out", str(tmp_path / "out"),
                 "--seed", "1", "--threads", "1", "--budget", "1000"]
    status = atpg.main(arguments)
    run = Run(str(tmp_path / "out"), *mix)
    wrong_classes = [key for key, wanted in MIX_CLASSES if run.lookup(*key)[:3] != wanted]
    assert status == 1 or run.problems() or wrong_classes


# FRONT END CIRCUITS

def front_end_cases():
    return sorted(os.path.splitext(os.path.basename(path))[0]
                  for path in glob.glob(os.path.join(CASES, "*.v"))
                  if os.path.exists(os.path.splitext(path)[0] + ".chains"))


@pytest.mark.parametrize("name", front_end_cases())
def test_front_end_circuit(tmp_path, name):
    from dft import model as front_end

    if not all(os.path.exists(path) for path in LIBS):
        pytest.fail("Liberty files missing")
    netlist = os.path.join(CASES, name + ".v")
    chains = os.path.join(CASES, name + ".chains")
    out = tmp_path / "model"
    arguments = ["--netlist", netlist, "--chains", chains, "--libs", *LIBS, "--out", str(out)]
    # every module ahead of the top is a macro stand-in
    modules = re.findall(r"^module\s+(\w+)", open(netlist).read(), re.M)
    if len(modules) > 1:
        arguments += ["--macros", *modules[:-1]]
    assert front_end.main(arguments) == 0
    model_path, faults_path = str(out / "model.txt"), str(out / "faults.txt")
    chain_table = ("--chains", str(out / "chains.txt"))
    first = run_tool(tmp_path / "a", model_path, faults_path, threads=2, extra=chain_table)
    second = run_tool(tmp_path / "b", model_path, faults_path, threads=2, extra=chain_table)
    assert first.text == second.text
    assert first.problems() == []
    assert first.coverage["sat_unconfirmed"] == "0"
    assert first.coverage["equivalence_misses"] == "0"
    assert first.coverage["internal uncollapsed ND"] == "0"
    free = [kind for _, kind, _ in first.model.sources if kind not in ("const0", "const1")]
    if len(free) <= 14:
        assert exhaustive_problems(first) == []
    for fault in first.faults:
        if fault.cls == "DI" and fault.cause == "scan-enable":
            assert first.classes[fault.id][1] in ("DI", "AU")
        elif fault.cls in ("DI", "UU", "AU"):
            assert first.classes[fault.id][1] == {"DI": "DI", "UU": "UU", "AU": "AU"}[fault.cls]


def test_front_end_cases_present():
    assert front_end_cases(), "no front end circuits in tests/cases/dft"
    assert shutil.which("g++")
