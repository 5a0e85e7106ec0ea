import collections
import itertools
import os
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from dft import model  # noqa: E402
from dft.liberty import LibertyError, evaluate, parse_function, read_cells  # noqa: E402
from dft.netlist import NetlistError, read_netlist  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "dft")
LIB_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
LIBS = [os.path.join(LIB_DIR, name) for name in (
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
)]


# HELPERS


def run(tmp_path, netlist, chains, macros=(), name="out"):
    out = tmp_path / name
    arguments = ["--netlist", str(netlist), "--chains", str(chains), "--libs", *LIBS, "--out", str(out)]
    if macros:
        arguments += ["--macros", *macros]
    return model.main(arguments), out


def read_model(out):
    nets, sources, gates, observes = {}, [], [], []
    with open(out / "model.txt") as handle:
        for line in handle:
            words = line.split()
            if words[0] == "net":
                nets[int(words[1])] = words[2]
            elif words[0] == "source":
                sources.append((int(words[1]), words[2], words[3]))
            elif words[0] == "gate":
                count = int(words[5])
                inputs = [int(word) for word in words[6:6 + count]]
                assert words[6 + count] == ":"
                gates.append({"id": int(words[1]), "out": int(words[2]), "instance": words[3], "pin": words[4],
                              "inputs": inputs, "program": words[7 + count:]})
            elif words[0] == "observe":
                observes.append((int(words[2]), words[3], words[4]))
    return nets, sources, gates, observes


def read_faults(out):
    faults = []
    with open(out / "faults.txt") as handle:
        for line in handle:
            words = line.split()
            assert words[0] == "fault" and len(words) == 10
            faults.append({"id": int(words[1]), "instance": words[2], "cell": words[3], "pin": words[4],
                           "value": int(words[5]), "rep": int(words[6]), "class": words[7], "cause": words[8],
                           "site": words[9]})
    return faults


def fault_map(faults):
    return {(fault["instance"], fault["pin"], fault["value"]): fault for fault in faults}


def simulate(sources, gates, values):
    """Evaluate the model in order, from source values by net (X when absent)."""
    net_values = collections.defaultdict(lambda: None)
    for net, kind, label in sources:
        if kind == "const0":
            net_values[net] = 0
        elif kind == "const1":
            net_values[net] = 1
    net_values.update(values)
    for gate in gates:
        net_values[gate["out"]] = evaluate(gate["program"], [net_values[net] for net in gate["inputs"]])
    return net_values


@pytest.fixture(scope="module")
def two_domains(tmp_path_factory):
    tmp_path = tmp_path_factory.mktemp("two_domains")
    status, out = run(tmp_path, os.path.join(CASES, "two_domains.v"), os.path.join(CASES, "two_domains.chains"), ["ram_stub"])
    assert status == 0
    return out


@pytest.fixture(scope="module")
def nested_gates(tmp_path_factory):
    tmp_path = tmp_path_factory.mktemp("nested_gates")
    status, out = run(tmp_path, os.path.join(CASES, "nested_gates.v"), os.path.join(CASES, "nested_gates.chains"))
    assert status == 0
    return out


# LIBERTY FUNCTIONS


@pytest.mark.parametrize("text, table", [
    ("A B", lambda a, b: a & b),
    ("A*B", lambda a, b: a & b),
    ("A&B", lambda a, b: a & b),
    ("A+B", lambda a, b: a | b),
    ("A | B", lambda a, b: a | b),
    ("A^B", lambda a, b: a ^ b),
    ("!A", lambda a, b: 1 - a),
    ("A'", lambda a, b: 1 - a),
    ("(A+B)'", lambda a, b: 1 - (a | b)),
    ("!(A B)", lambda a, b: 1 - (a & b)),
    ("A B + !A !B", lambda a, b: 1 - (a ^ b)),
    ("A ^ B A", lambda a, b: (a ^ b) & a),
    ("A + B * 0", lambda a, b: a),
    ("1", lambda a, b: 1),
    ("(A)(B)", lambda a, b: a & b),
])
def test_function_grammar(text, table):
    program = parse_function(text, ["A", "B"])
    for a, b in itertools.product((0, 1), repeat=2):
        assert evaluate(program, [a, b]) == table(a, b), text


@pytest.mark.parametrize("text", ["A +", "(A B", "A $ B", "C", "", "A B)", "A ! ", "2"])
def test_function_errors(text):
    with pytest.raises(LibertyError):
        parse_function(text, ["A", "B"])


def test_kit_sequential_cells():
    cells = read_cells(LIBS, ["SDFHx1_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"])
    gate = cells["ICGx1_ASAP7_75t_R"]
    assert gate.inputs == ["CLK", "ENA", "SE"]
    for clock, enable, test in itertools.product((0, 1), repeat=3):
        assert evaluate(gate.clock_gate["enable"], [clock, enable, test]) == enable | test
    assert (gate.clock_gate["clock"], gate.clock_gate["output"]) == ("CLK", "GCLK")
    scan = cells["SDFHx1_ASAP7_75t_R"].ff
    for clock, data, enable, scan_in in itertools.product((0, 1), repeat=4):
        assert evaluate(scan["next_state"], [clock, data, enable, scan_in]) == 1 - (scan_in if enable else data)
    synchronizer = cells["DFFASRHQNx1_ASAP7_75t_R"].ff
    assert synchronizer["clear"] is not None and synchronizer["preset"] is not None


STATETABLE_CELL = """library (handmade) {
  cell (GATE_TEST) {
    pin (CK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (EN) { direction : input; clock_gate_enable_pin : true; }
    pin (TE) { direction : input; clock_gate_test_pin : true; }
    pin (Q) { direction : internal; internal_node : "Q"; }
    pin (GCK) { direction : output; clock_gate_out_pin : true; state_function : "CK Q"; }
    statetable ("CK EN TE", "Q") { table : "L L L : - : L , \\
      L L H : - : H , L H - : - : H , H - - : - : N"; }
  }
}
"""


def test_statetable_enable(tmp_path):
    path = tmp_path / "gate.lib"
    path.write_text(STATETABLE_CELL)
    gate = read_cells([str(path)])["GATE_TEST"].clock_gate
    for values in itertools.product((0, 1), repeat=3):
        assert evaluate(gate["enable"], list(values)) == values[1] | values[2]


@pytest.mark.parametrize("old, new", [
    ("L L L : - : L ,", "L L L : - : R ,"),
    ("L L L : - : L ,", ""),
    ("L L L : - : L ,", "L L L : - : L , L - L : - : H ,"),
    ("H - - : - : N", "H - - : - : L"),
    ('state_function : "CK Q"', 'state_function : "CK + Q"'),
    ('state_function : "CK Q"', 'state_function : "CK Q ("'),
])
def test_statetable_errors(tmp_path, old, new):
    path = tmp_path / "gate.lib"
    assert old in STATETABLE_CELL
    path.write_text(STATETABLE_CELL.replace(old, new))
    with pytest.raises(LibertyError):
        read_cells([str(path)])


# NETLIST READER


def test_netlist_reader(tmp_path):
    modules, top = read_netlist(os.path.join(CASES, "two_domains.v"))
    assert top == "two_domains"
    module = modules[top]
    names = [instance.name for instance in module.instances]
    assert "u_core.a_q[0]" in names and "u_sync.first_stage" in names
    memory = next(instance for instance in module.instances if instance.cell == "ram_stub")
    assert memory.pins["addr"] == ["addr1", "addr0"]
    assert memory.pins["rdata"] == ["ram_q[1]", "ram_q[0]"]
    assert ("scan_out[1]", "b1_qn") in module.assigns
    ports = {name: bits for name, direction, bits in module.ports}
    assert ports["data_in"] == ["data_in[3]", "data_in[2]", "data_in[1]", "data_in[0]"]

    modules, top = read_netlist(os.path.join(CASES, "nested_gates.v"))
    d0 = next(instance for instance in modules[top].instances if instance.name == "d0_and")
    assert d0.pins["C"] == ["1'b1"]


@pytest.mark.parametrize("text", [
    "module m (a); input a; BUFx2_ASAP7_75t_R b (a); endmodule",
    "module m (a); input [1:0] a; BUFx2_ASAP7_75t_R b (.A(a[2])); endmodule",
    "module m (a); input a; BUFx2_ASAP7_75t_R b (.A(2'bx1)); endmodule",
    "module m (a); input a; BUFx2_ASAP7_75t_R b (.A(a)",
])
def test_netlist_errors(tmp_path, text):
    path = tmp_path / "bad.v"
    path.write_text(text)
    with pytest.raises(NetlistError):
        read_netlist(str(path))


# TWO DOMAINS


def test_fault_universe(two_domains):
    faults = read_faults(two_domains)
    modules, top = read_netlist(os.path.join(CASES, "two_domains.v"))
    cells = read_cells(LIBS)
    pins = sum(len([pin for pin, direction in cells[instance.cell].pins.items() if direction != "internal"])
               for instance in modules[top].instances if instance.cell != "ram_stub")
    assert len(faults) == 2 * pins == 246
    assert [fault["id"] for fault in faults] == list(range(len(faults)))
    assert not any(fault["instance"] == "u_ram.u_mem" for fault in faults)


def test_preclasses(two_domains):
    faults = fault_map(read_faults(two_domains))
    expected = {
        # clock tree and gates with chain flops behind them
        ("clk_buf", "A", 0): ("DI", "-"), ("cfg_inv1", "Y", 1): ("DI", "-"),
        ("u_core.u_gate", "CLK", 1): ("DI", "-"), ("u_core.u_gate", "GCLK", 0): ("DI", "-"),
        ("u_core.a_q[2]", "CLK", 0): ("DI", "-"),
        # functional enable goes to the ATPG, scan enable stuck at 0 is found by the chain test
        ("u_core.u_gate", "ENA", 0): ("-", "-"), ("u_core.u_gate", "SE", 0): ("AU", "gate-test-enable"),
        ("u_core.u_gate", "SE", 1): ("-", "-"),
        ("se_buffer", "Y", 0): ("DI", "scan-enable"), ("se_buffer", "A", 1): ("-", "-"),
        ("u_core.a_q[1]", "SE", 0): ("DI", "scan-enable"), ("u_core.a_q[1]", "SE", 1): ("-", "-"),
        # shift paths
        ("u_core.a_q[0]", "SI", 1): ("DI", "-"), ("u_core.a_q[1]", "QN", 0): ("DI", "-"),
        ("scan_buf", "A", 1): ("DI", "-"), ("scan_inv", "Y", 0): ("DI", "-"), ("out_buf0", "Y", 1): ("DI", "-"),
        # the macro's own gate and the logic that reaches only the macro
        ("u_ram.u_gate", "CLK", 0): ("AU", "macro-clock"), ("u_ram.u_gate", "GCLK", 1): ("AU", "macro-clock"),
        ("u_ram.u_gate", "ENA", 1): ("AU", "macro-input"), ("u_ram.u_gate", "SE", 0): ("AU", "macro-input"),
        ("addr0_buf", "A", 0): ("AU", "macro-input"), ("we_nor", "Y", 1): ("AU", "macro-input"),
        # logic after the macro goes to the ATPG
        ("e1_xor", "A", 0): ("-", "-"), ("data_buf", "Y", 1): ("-", "-"),
        # reset synchronizer
        ("u_sync.first_stage", "CLK", 0): ("AU", "non-scan-clock"), ("u_sync.first_stage", "RESETN", 1): ("-", "-"),
        ("u_sync.second_stage", "D", 0): ("-", "-"),
        # ties are ordinary cells
        ("a3_tie", "L", 1): ("-", "-"), ("sync_tie", "H", 0): ("-", "-"), ("block_tie", "L", 0): ("-", "-"),
        # unused spares
        ("spare_0_sdfh_0", "D", 0): ("UU", "-"), ("spare_0_sdfh_0", "CLK", 1): ("UU", "-"),
        ("spare_0_tielo_0", "L", 1): ("UU", "-"), ("spare_0_nand2_0", "Y", 0): ("UU", "-"),
        ("spare_0_icg_0", "GCLK", 0): ("UU", "-"), ("spare_0_icg_0", "ENA", 1): ("UU", "-"),
        # redundant and blocked faults are the ATPG's to prove
        ("redundant_and", "B", 1): ("-", "-"), ("block_and", "A", 1): ("-", "-"),
    }
    for key, (label, cause) in expected.items():
        assert (faults[key]["class"], faults[key]["cause"]) == (label, cause), key
    counts = collections.Counter((fault["class"], fault["cause"]) for fault in faults.values())
    # DI: 12 clock tree, 4 on the core gate, 36 on the six chain flops, 12 scan path; scan enable: 2 on its
    # buffer and one SE pin on each chain flop
    assert counts == {("-", "-"): 121, ("DI", "-"): 64, ("DI", "scan-enable"): 8, ("AU", "gate-test-enable"): 1,
                      ("AU", "macro-input"): 18,
                      ("AU", "macro-clock"): 4, ("AU", "non-scan-clock"): 4, ("UU", "-"): 26}


def test_equivalence(two_domains):
    faults = read_faults(two_domains)
    by_key = fault_map(faults)
    members = collections.defaultdict(set)
    for fault in faults:
        members[fault["rep"]].add((fault["instance"], fault["pin"], fault["value"]))
        assert faults[fault["rep"]]["rep"] == fault["rep"]
        assert fault["rep"] <= fault["id"]
        assert (faults[fault["rep"]]["class"], faults[fault["rep"]]["cause"]) == (fault["class"], fault["cause"])

    def same(*keys):
        return len({by_key[key]["rep"] for key in keys}) == 1

    # controlling values and the single load of d1
    assert same(("d1_and", "A", 0), ("d1_and", "B", 0), ("d1_and", "Y", 0), ("u_core.a_q[1]", "D", 0))
    assert not same(("d1_and", "A", 1), ("d1_and", "Y", 1))
    # inverters swap values, buffers keep them, through fanout-free nets
    assert same(("u_sync.first_stage", "QN", 0), ("sync_inv", "A", 0), ("sync_inv", "Y", 1), ("u_sync.second_stage", "D", 1))
    assert same(("scan_buf", "A", 1), ("scan_buf", "Y", 1), ("u_core.a_q[2]", "SI", 1))
    # a tie and the D pin it alone drives
    assert same(("a3_tie", "L", 1), ("u_core.a_q[3]", "D", 1))
    # an XOR input forces nothing
    assert members[by_key[("e1_xor", "A", 0)]["rep"]] == {("e1_xor", "A", 0)}
    # a stem with fanout is not merged with its branches
    assert not same(("u_core.a_q[0]", "QN", 0), ("d1_and", "A", 0))
    # never across pre-classes: the scan enable buffer keeps its two values apart
    assert not same(("se_buffer", "Y", 0), ("se_buffer", "Y", 1))
    assert len(members) == 166


def test_chain_table(two_domains):
    assert (two_domains / "chains.txt").read_text().splitlines() == [
        "chain 0 clk 4 scan_in[0] scan_out[0]",
        "cell 0 0 u_core.a_q[0] 55 1 1",
        "cell 0 1 u_core.a_q[1] 56 0 0",
        "cell 0 2 u_core.a_q[2] 57 1 1",
        "cell 0 3 u_core.a_q[3] 58 0 0",
        "chain 1 cfg_clk 2 scan_in[1] scan_out[1]",
        "cell 1 0 u_port.b_q[0] 59 1 0",
        "cell 1 1 u_port.b_q[1] 60 1 0",
    ]
    nets, sources, gates, observes = read_model(two_domains)
    assert nets[55] == "STATE:u_core.a_q[0]" and nets[60] == "STATE:u_port.b_q[1]"


def test_model_structure(two_domains):
    nets, sources, gates, observes = read_model(two_domains)
    assert sorted(nets) == list(range(len(nets)))
    defined = {net for net, kind, label in sources}
    for gate in gates:
        assert all(net in defined for net in gate["inputs"]), gate
        assert gate["out"] not in defined
        defined.add(gate["out"])
    kinds = collections.Counter(kind for net, kind, label in sources)
    assert kinds == {"control": 3, "const0": 1, "input": 7, "state": 6, "unknown": 1, "macro": 2, "const1": 1}
    assert ("CONTROL:capture_clk", "control", "capture_clk") in [(nets[n], k, l) for n, k, l in sources]
    assert (nets[next(n for n, k, l in sources if l == "scan_en")], "const0") == ("scan_en", "const0")
    assert collections.Counter(kind for net, kind, label in observes) == {"capture": 6, "output": 3, "macro": 5}
    assert "scan_out[0]" not in [label for net, kind, label in observes]
    pins = collections.Counter(gate["pin"] for gate in gates)
    assert (pins["capture"], pins["enable"], pins["settle"]) == (6, 2, 2)


def test_capture_semantics(two_domains):
    nets, sources, gates, observes = read_model(two_domains)
    gated = next(gate for gate in gates if gate["instance"] == "u_core.a_q[2]" and gate["pin"] == "capture")
    assert nets[gated["inputs"][3]] == "ENABLE:u_core.u_gate"
    assert nets[gated["inputs"][4]] == "CONTROL:capture_clk"
    assert nets[gated["inputs"][5]] == "STATE:u_core.a_q[2]"
    port = next(gate for gate in gates if gate["instance"] == "u_port.b_q[0]" and gate["pin"] == "capture")
    assert nets[port["inputs"][3]] == "CONST:1"

    # Reference: every binary completion of the X inputs, X where they disagree
    def reference(values, domain_inverted):
        results = set()
        choices = [(0, 1) if value is None else (value,) for value in values]
        for data, scan_enable, scan_in, enable, capture_clk, state in itertools.product(*choices):
            domain = 1 - capture_clk if domain_inverted else capture_clk
            results.add(1 - (scan_in if scan_enable else data) if enable and domain else state)
        return results.pop() if len(results) == 1 else None

    for values in itertools.product((0, 1, None), repeat=6):
        assert evaluate(gated["program"], list(values)) == reference(values, False), values
        assert evaluate(port["program"], list(values)) == reference(values, True), values


def test_settle_and_enable(two_domains):
    nets, sources, gates, observes = read_model(two_domains)
    source = {label: net for net, kind, label in sources}
    by_name = {name: net for net, name in nets.items()}
    for reset in (0, 1):
        values = simulate(sources, gates, {source["rst_n"]: reset})
        assert values[by_name["core_rst_n"]] == reset
        assert values[by_name["SETTLE:u_sync.first_stage"]] == 1 - reset
    values = simulate(sources, gates, {source["u_core.a_q[0]/IQN"]: 0})
    assert values[by_name["ENABLE:u_core.u_gate"]] is None
    values = simulate(sources, gates, {source["u_core.a_q[0]/IQN"]: 1})
    assert values[by_name["ENABLE:u_core.u_gate"]] == 1


def test_macro_shadow(two_domains):
    report = (two_domains / "model.rpt").read_text()
    assert re.search(r"buffers and inverters feeding only macro inputs\s+2\n", report)
    assert re.search(r"cell inputs on macro outputs\s+2\n", report)
    assert re.search(r"pin faults observed only at macro inputs\s+18\n", report)
    assert re.search(r"chain, cfg_clk\s+2\n", report) and re.search(r"unused spare\s+1\n", report)


# NESTED CLOCK GATES


def test_nested_gates(nested_gates):
    nets, sources, gates, observes = read_model(nested_gates)
    enable = {gate["instance"]: gate for gate in gates if gate["pin"] == "enable"}
    leaf = enable["u_leaf.u_gate"]
    assert nets[leaf["out"]] == "ENABLE:u_leaf.u_gate"
    assert nets[leaf["inputs"][-1]] == "ENABLE:u_top.u_gate"
    capture = {gate["instance"]: gate for gate in gates if gate["pin"] == "capture"}
    assert nets[capture["r_q[0]"]["inputs"][3]] == "CONST:1"
    assert nets[capture["r_q[1]"]["inputs"][3]] == "ENABLE:u_top.u_gate"
    assert nets[capture["r_q[2]"]["inputs"][3]] == "ENABLE:u_leaf.u_gate"
    assert nets[capture["r_q[2]"]["inputs"][0]] == "CONST:1"
    output = {label: net for net, kind, label in observes if kind == "output"}
    quiet = next(gate for gate in gates if gate["instance"] == "r_q[2]" and gate["pin"] == "QN")
    assert output["data_out[1]"] == quiet["out"]
    report = (nested_gates / "model.rpt").read_text()
    assert re.search(r"depth 2\s+1\n", report)
    assert (nested_gates / "chains.txt").read_text().splitlines()[1:] == [
        "cell 0 0 r_q[0] 22 1 0", "cell 0 1 r_q[1] 23 0 1", "cell 0 2 r_q[2] 24 1 0"]
    faults = fault_map(read_faults(nested_gates))
    assert (faults[("se_inv0", "A", 0)]["class"], faults[("se_inv0", "Y", 1)]["class"]) == ("DI", "DI")
    assert (faults[("se_inv0", "A", 1)]["class"], faults[("se_inv1", "Y", 1)]["class"]) == ("-", "-")


# LOUD FAILURES


def broken(tmp_path, netlist_edit=None, chains_edit=None, macros=("ram_stub",)):
    netlist = open(os.path.join(CASES, "two_domains.v")).read()
    chains = open(os.path.join(CASES, "two_domains.chains")).read()
    if netlist_edit:
        old, new = netlist_edit
        assert old in netlist
        netlist = netlist.replace(old, new)
    if chains_edit:
        old, new = chains_edit
        assert old in chains
        chains = chains.replace(old, new)
    (tmp_path / "broken.v").write_text(netlist)
    (tmp_path / "broken.chains").write_text(chains)
    return run(tmp_path, tmp_path / "broken.v", tmp_path / "broken.chains", macros)


FAILURES = {
    "no liberty": (("NAND2x1_ASAP7_75t_R d0_nand", "NAND2x9_ASAP7_75t_R d0_nand"), None,
                   "cell NAND2x9_ASAP7_75t_R (instance d0_nand) has no Liberty"),
    "flop outside chains": (("spare_0_sdfh_0 (", "extra_sdfh_0 ("), None,
                            "flop extra_sdfh_0 is in no chain and is neither a reset synchronizer nor an unused spare"),
    "spare in use": ((".SI(spare_0_tielo_0_net));", ".SI(a0_qn));"), None, "flop spare_0_sdfh_0 is in no chain"),
    "chain order": (None, ("  u_core.a_q\\[1\\]\n  u_core.a_q\\[2\\]\n", "  u_core.a_q\\[2\\]\n  u_core.a_q\\[1\\]\n"),
                    "chain 0 position 1: u_core.a_q[2]/SI comes from u_core.a_q[1]/QN, the listing puts u_core.a_q[0] before it"),
    "chain end": (None, ("  u_port.b_q\\[1\\]\n", ""), "chain 1 lists 1 flops but says 2"),
    "odd inversion": (("(.CLK(cfg_clk_leaf), .D(e0)", "(.CLK(cfg_clk_n), .D(e0)"), None,
                      "flop u_port.b_q[0] sees an odd number of inversions from clock cfg_clk"),
    "unexpected clock": (("(.CLK(clk_leaf), .D(d0)", "(.CLK(data_in[3]), .D(d0)"), None,
                         "flop u_core.a_q[0] is clocked from port data_in[3], not a test clock"),
    "clock into logic": ((".B(data_in[2]), .Y(and_term)", ".B(clk_leaf), .Y(and_term)"), None,
                         "clock clk reaches redundant_and/B, which is not a clock pin"),
    "combinational loop": ((".B(data_in[2]), .Y(and_term)", ".B(d2), .Y(and_term)"), None, "combinational loop: "),
    "scan enable": (("(.CLK(clk_leaf), .D(d1), .SE(se_buf)", "(.CLK(clk_leaf), .D(d1), .SE(data_in[0])"), None,
                    "u_core.a_q[1] does not shift while scan_en is high"),
    "macro without pins": (("module ram_stub (rdata, addr, wdata, we, clk);", "module ram_other (rdata, addr, wdata, we, clk);"),
                           None, "macro ram_stub has no Liberty and no module declaration"),
}


def test_unbroken_copy_passes(tmp_path):
    status, out = broken(tmp_path)
    assert status == 0


@pytest.mark.parametrize("case", sorted(FAILURES))
def test_loud_failure(tmp_path, capsys, case):
    netlist_edit, chains_edit, message = FAILURES[case]
    status, out = broken(tmp_path, netlist_edit, chains_edit)
    error = capsys.readouterr().err
    assert status == 1
    assert "model: FAIL" in error and message in error, error
    assert not (out / "model.txt").exists()
