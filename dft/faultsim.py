import ctypes
import hashlib
import os
import subprocess
import tempfile

SOURCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "faultsim.cpp")
DEFAULT_BUILD = os.path.join(os.path.dirname(os.path.dirname(SOURCE)), "build", "dft-lib")

SOURCE_KINDS = ("state", "control", "input", "macro", "unknown", "const0", "const1")
OBSERVE_KINDS = ("capture", "output", "macro")
OBSERVE_INTERNAL = 1
OBSERVE_PORTS = 1 | 2
OBSERVE_ALL = 1 | 2 | 4


class ModelError(Exception):
    pass


# MODEL AND FAULT LISTS

class Model:
    def __init__(self):
        self.design = None
        self.net_names = []
        self.sources = []            # (net, kind, label)
        self.gates = []              # (out, instance, pin, inputs, program)
        self.observes = []           # (net, kind, label)


def read_model(path):
    model = Model()
    section = "design"
    declared_nets = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split(" ")
            key = fields[0]
            try:
                if key == "design" and section == "design":
                    model.design = fields[1]
                    section = "nets"
                elif key == "nets" and section == "nets":
                    declared_nets = int(fields[1])
                elif key == "net" and section == "nets":
                    if int(fields[1]) != len(model.net_names) or len(fields) != 3:
                        raise ValueError("net IDs must run from 0 in order")
                    model.net_names.append(fields[2])
                elif key == "source" and section in ("nets", "source"):
                    section = "source"
                    if len(fields) != 4 or fields[2] not in SOURCE_KINDS:
                        raise ValueError("bad source line")
                    model.sources.append((int(fields[1]), fields[2], fields[3]))
                elif key == "gate" and section in ("nets", "source", "gate"):
                    section = "gate"
                    count = int(fields[5])
                    inputs = tuple(int(field) for field in fields[6:6 + count])
                    if fields[6 + count] != ":" or len(inputs) != count:
                        raise ValueError("bad gate line")
                    if int(fields[1]) != len(model.gates):
                        raise ValueError("gate IDs must run from 0 in order")
                    program = " ".join(fields[7 + count:])
                    model.gates.append((int(fields[2]), fields[3], fields[4], inputs, program))
                elif key == "observe" and section in ("nets", "source", "gate", "observe"):
                    section = "observe"
                    if len(fields) != 5 or fields[3] not in OBSERVE_KINDS:
                        raise ValueError("bad observe line")
                    if int(fields[1]) != len(model.observes):
                        raise ValueError("observe IDs must run from 0 in order")
                    model.observes.append((int(fields[2]), fields[3], fields[4]))
                else:
                    raise ValueError("unexpected line")
            except (ValueError, IndexError) as error:
                raise ModelError("%s:%d: %s: %s" % (path, number, error, line[:120]))
    if model.design is None or declared_nets != len(model.net_names):
        raise ModelError("%s: missing design line or net count differs" % path)
    check_model(model, path)
    return model


def check_model(model, path):
    nets = len(model.net_names)
    driven = [False] * nets
    for net, _, _ in model.sources:
        if not 0 <= net < nets or driven[net]:
            raise ModelError("%s: source net %d out of range or driven twice" % (path, net))
        driven[net] = True
    for index, (out, instance, pin, inputs, _) in enumerate(model.gates):
        for net in inputs:
            if not 0 <= net < nets or not driven[net]:
                raise ModelError("%s: gate %d (%s %s) reads net %d before it is driven"
                                 % (path, index, instance, pin, net))
        if not 0 <= out < nets or driven[out]:
            raise ModelError("%s: gate %d drives net %d twice" % (path, index, out))
        driven[out] = True
    for net, _, _ in model.observes:
        if not 0 <= net < nets or not driven[net]:
            raise ModelError("%s: observe net %d is not driven" % (path, net))


class Fault:
    __slots__ = ("id", "instance", "cell", "pin", "value", "rep", "cls", "cause", "net",
                 "branches")

    def __init__(self, fields):
        self.id = int(fields[1])
        self.instance = fields[2]
        self.cell = fields[3]
        self.pin = fields[4]
        self.value = int(fields[5])
        self.rep = int(fields[6])
        self.cls = fields[7]
        self.cause = fields[8]
        site = fields[9]
        self.net = -1
        self.branches = []
        if site in ("net=-", "inputs=-"):
            if self.cls == "-":
                raise ValueError("a fault without a site must be classified")
        elif site.startswith("net="):
            self.net = int(site[4:])
        elif site.startswith("inputs="):
            for item in site[7:].split(","):
                gate, index = item.split(":")
                self.branches.append((int(gate), int(index)))
        else:
            raise ValueError("bad site")
        if self.value not in (0, 1) or self.cls not in ("-", "DI", "UU", "AU"):
            raise ValueError("bad value or class")


def read_faults(path, model):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split(" ")
            try:
                if fields[0] != "fault" or len(fields) != 10:
                    raise ValueError("bad fault line")
                fault = Fault(fields)
                if fault.id != len(faults):
                    raise ValueError("fault IDs must run from 0 in order")
                if fault.net >= len(model.net_names):
                    raise ValueError("site net out of range")
                for gate, index in fault.branches:
                    if gate >= len(model.gates) or index >= len(model.gates[gate][3]):
                        raise ValueError("site gate input out of range")
            except (ValueError, IndexError) as error:
                raise ModelError("%s:%d: %s: %s" % (path, number, error, line[:120]))
            faults.append(fault)
    for fault in faults:
        if not 0 <= fault.rep < len(faults) or faults[fault.rep].cls != fault.cls:
            raise ModelError("%s: fault %d has a bad representative or a class that differs from it"
                             % (path, fault.id))
    return faults


# SHARED LIBRARY

def build_folder(folder=None):
    return folder or os.environ.get("DFT_BUILD_DIR") or DEFAULT_BUILD


def load_library(folder=None, source=SOURCE):
    with open(source, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    folder = build_folder(folder)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "libfaultsim-%s.so" % digest)
    if not os.path.exists(path):
        descriptor, temporary = tempfile.mkstemp(suffix=".so", dir=folder)
        os.close(descriptor)
        subprocess.run(["g++", "-O2", "-std=c++17", "-shared", "-fPIC", "-o", temporary, source,
                        "-lpthread"], check=True)
        os.replace(temporary, path)
    library = ctypes.CDLL(path)
    pointer = ctypes.c_void_p
    ints = ctypes.POINTER(ctypes.c_int)
    library.fs_new.restype = pointer
    library.fs_new.argtypes = [ctypes.c_int, ctypes.c_int, ints, ints, ints, ints, ctypes.c_int,
                               ctypes.c_char_p, ctypes.c_int, ints, ctypes.c_int, ints, ints]
    library.fs_error.restype = ctypes.c_char_p
    library.fs_error.argtypes = [pointer]
    library.fs_free.argtypes = [pointer]
    library.fs_set_faults.argtypes = [pointer, ctypes.c_int, ints, ints, ints, ints, ints]
    library.fs_simulate.restype = ctypes.c_int
    library.fs_simulate.argtypes = [pointer, ctypes.c_int, ctypes.c_char_p, ctypes.c_int,
                                    ctypes.c_int, ints, ints, ctypes.c_int]
    library.fs_expect.argtypes = [pointer, ctypes.c_int, ctypes.c_char_p, ctypes.c_int,
                                  ctypes.c_char_p]
    library.fs_net_values.argtypes = [pointer, ctypes.c_char_p, ctypes.c_char_p]
    library.fs_probe.argtypes = [pointer, ctypes.c_int, ctypes.c_char_p, ctypes.c_int, ints,
                                 ctypes.c_char_p]
    library.fs_blocked.restype = ctypes.c_int
    library.fs_blocked.argtypes = [pointer, ctypes.c_char_p, ctypes.c_int, ctypes.c_int]
    library.fs_evaluate.restype = ctypes.c_int
    library.fs_evaluate.argtypes = [ctypes.c_char_p, ctypes.c_int, ctypes.POINTER(ctypes.c_byte)]
    return library


_library = None


def library(folder=None):
    global _library
    if _library is None:
        _library = load_library(folder)
    return _library


def int_array(values):
    return (ctypes.c_int * max(1, len(values)))(*values)


def evaluate(program, inputs):
    codes = [2 if value is None else int(value) for value in inputs]
    if any(code not in (0, 1, 2) for code in codes):
        raise ValueError("inputs must be 0, 1 or None")
    buffer = (ctypes.c_byte * max(1, len(codes)))(*codes)
    result = library().fs_evaluate(program.encode(), len(codes), buffer)
    if result < 0:
        raise ValueError("cannot evaluate program: %s" % program)
    return None if result == 2 else result


# SIMULATOR

class Simulator:
    def __init__(self, model, faults, threads=1, folder=None):
        self.lib = library(folder)
        self.model = model
        self.threads = threads
        programs = {}
        gate_out, gate_start, gate_in, gate_program = [], [0], [], []
        for out, _, _, inputs, program in model.gates:
            gate_out.append(out)
            gate_in.extend(inputs)
            gate_start.append(len(gate_in))
            gate_program.append(programs.setdefault(program, len(programs)))
        text = "\n".join(programs).encode()
        self._keep = [int_array(values) for values in (
            gate_out, gate_start, gate_in, gate_program,
            [net for net, _, _ in model.sources],
            [net for net, _, _ in model.observes],
            [OBSERVE_KINDS.index(kind) for _, kind, _ in model.observes])]
        self.handle = self.lib.fs_new(len(model.net_names), len(model.gates), self._keep[0],
                                      self._keep[1], self._keep[2], self._keep[3], len(programs),
                                      text, len(model.sources), self._keep[4],
                                      len(model.observes), self._keep[5], self._keep[6])
        message = self.lib.fs_error(self.handle).decode()
        if message:
            raise ModelError(message)
        values, stems, starts, branch_gates, branch_inputs = [], [], [0], [], []
        for fault in faults:
            values.append(fault.value)
            stems.append(fault.net)
            for gate, index in fault.branches:
                branch_gates.append(gate)
                branch_inputs.append(index)
            starts.append(len(branch_gates))
        self.lib.fs_set_faults(self.handle, len(faults), int_array(values), int_array(stems),
                               int_array(starts), int_array(branch_gates),
                               int_array(branch_inputs))

    def __del__(self):
        if getattr(self, "handle", None):
            self.lib.fs_free(self.handle)
            self.handle = None

    def simulate(self, patterns, fault_indices, kinds=OBSERVE_INTERNAL, first=None):
        """Returns, for each fault index, the first detecting pattern or -1."""
        if first is None:
            first = [-1] * len(fault_indices)
        if not patterns or not fault_indices:
            return list(first)
        size = len(self.model.sources)
        for pattern in patterns:
            if len(pattern) != size:
                raise ValueError("pattern length differs from the source count")
        blob = b"".join(bytes(pattern) for pattern in patterns)
        result = int_array(first)
        self.lib.fs_simulate(self.handle, len(patterns), blob, kinds, len(fault_indices),
                             int_array(fault_indices), result, self.threads)
        return list(result[:len(fault_indices)])

    def expect(self, patterns, kinds=OBSERVE_INTERNAL):
        count = len(self.model.observes)
        out = ctypes.create_string_buffer(max(1, len(patterns) * count))
        if patterns:
            blob = b"".join(bytes(pattern) for pattern in patterns)
            self.lib.fs_expect(self.handle, len(patterns), blob, kinds, out)
        raw = out.raw
        return [raw[p * count:(p + 1) * count] for p in range(len(patterns))]

    def probe(self, patterns, nets):
        """Values of the nets listed for each pattern, as one string of 0, 1 and X a pattern."""
        probes = max(len(row) for row in nets) if nets else 0
        if not patterns or not probes:
            return [b""] * len(patterns)
        flat = []
        for row in nets:
            flat.extend(list(row) + [-1] * (probes - len(row)))
        out = ctypes.create_string_buffer(len(patterns) * probes)
        blob = b"".join(bytes(pattern) for pattern in patterns)
        self.lib.fs_probe(self.handle, len(patterns), blob, probes, int_array(flat), out)
        raw = out.raw
        return [raw[p * probes:p * probes + len(nets[p])] for p in range(len(patterns))]

    def net_values(self, pattern):
        out = ctypes.create_string_buffer(max(1, len(self.model.net_names)))
        self.lib.fs_net_values(self.handle, bytes(pattern), out)
        return out.raw[:len(self.model.net_names)]

    def blocked(self, values, fault_index, kinds=OBSERVE_ALL):
        return bool(self.lib.fs_blocked(self.handle, values, fault_index, kinds))
