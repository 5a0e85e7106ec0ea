import gzip
import itertools
import re


class LibertyError(Exception):
    pass


# TEXT AND GROUPS

COMMENT = re.compile(r"/\*.*?\*/", re.S)
TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))')
BRACE = re.compile(r"[{}]")

# Groups that are read at each level. Everything else (timing, power, templates) is skipped
# by brace matching, which keeps a full read of the kit's libraries to a few seconds.
DESCEND = {
    None: {"library"},
    "library": {"cell", "type"},
    "cell": {"pin", "bus", "ff", "latch", "statetable"},
    "bus": {"pin"},
}


class Group:
    __slots__ = ("kind", "arguments", "attributes", "groups")

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            text = handle.read()
    else:
        with open(path) as handle:
            text = handle.read()
    text = COMMENT.sub(" ", text)
    return text.replace("\\\r\n", " ").replace("\\\n", " ")


def skip_group(text, position, path):
    depth = 0
    for match in BRACE.finditer(text, position):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise LibertyError(f"{path}: unbalanced braces from offset {position}")


def next_token(text, position, path):
    match = TOKEN.match(text, position)
    if not match:
        rest = text[position:].strip()
        if not rest:
            return None, None, len(text)
        raise LibertyError(f"{path}: cannot read at offset {position}: {rest[:40]!r}")
    if match.group(1) is not None:
        return "string", match.group(1), match.end()
    if match.group(2) is not None:
        return match.group(2), match.group(2), match.end()
    return "word", match.group(3), match.end()


def parse_body(text, position, group, path, wanted):
    while True:
        kind, value, position = next_token(text, position, path)
        if kind is None:
            if group.kind is None:
                return position
            raise LibertyError(f"{path}: group {group.kind} is not closed")
        if kind == "}":
            if group.kind is None:
                raise LibertyError(f"{path}: unexpected '}}' at offset {position}")
            return position
        if kind == ";":
            continue
        if kind != "word":
            raise LibertyError(f"{path}: unexpected {value!r} at offset {position}")
        name = value
        kind, value, position = next_token(text, position, path)
        if kind == ":":
            kind, value, position = next_token(text, position, path)
            if kind not in ("word", "string"):
                raise LibertyError(f"{path}: attribute {name} has no value at offset {position}")
            group.attributes[name] = value
            continue
        if kind != "(":
            raise LibertyError(f"{path}: expected ':' or '(' after {name} at offset {position}")
        arguments = []
        while True:
            kind, value, position = next_token(text, position, path)
            if kind == ")":
                break
            if kind in ("word", "string"):
                arguments.append(value)
            elif kind != ",":
                raise LibertyError(f"{path}: bad argument list of {name} at offset {position}")
        after = TOKEN.match(text, position)
        if after and after.group(2) == "{":
            start = after.end() - 1
            if name not in DESCEND.get(group.kind, ()) or not wanted(name, arguments):
                position = skip_group(text, start, path)
                continue
            child = Group(name, arguments)
            position = parse_body(text, start + 1, child, path, wanted)
            group.groups.append(child)
        else:
            group.attributes.setdefault(name, arguments)


# FUNCTIONS
# Programs are postfix token lists over numbered operands: aN, 0, 1, ~, &, |, ^.

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])(?![0-9A-Za-z_])|([!'*&+|^()]))")


def tokenize_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"cannot read function {text!r} at {text[position:]!r}")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        else:
            tokens.append((match.group(3), match.group(3)))

    # Juxtaposed operands are ANDed
    joined = []
    for token in tokens:
        if joined and joined[-1][0] in ("name", "const", ")", "'") and token[0] in ("name", "const", "(", "!"):
            joined.append(("&", "&"))
        joined.append(token)
    return joined


def parse_function(text, operands):
    """Liberty precedence: inversion, then XOR, then AND, then OR."""
    tokens = tokenize_function(text)
    index = {name: position for position, name in enumerate(operands)}
    position = 0
    program = []

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        conjunction()
        while peek() in ("+", "|"):
            take()
            conjunction()
            program.append("|")

    def conjunction():
        exclusive()
        while peek() in ("*", "&"):
            take()
            exclusive()
            program.append("&")

    def exclusive():
        unary()
        while peek() == "^":
            take()
            unary()
            program.append("^")

    def unary():
        if peek() == "!":
            take()
            unary()
            program.append("~")
            return
        primary()
        while peek() == "'":
            take()
            program.append("~")

    def primary():
        kind = peek()
        if kind is None:
            raise LibertyError(f"function {text!r} ends early")
        kind, value = take()
        if kind == "name":
            if value not in index:
                raise LibertyError(f"function {text!r} names {value}, which is not a pin or state of the cell")
            program.append(f"a{index[value]}")
        elif kind == "const":
            program.append(value)
        elif kind == "(":
            disjunction()
            if peek() != ")":
                raise LibertyError(f"function {text!r} has an unclosed parenthesis")
            take()
        else:
            raise LibertyError(f"function {text!r} has {value!r} where an operand belongs")

    if not tokens:
        raise LibertyError("empty function")
    disjunction()
    if position != len(tokens):
        raise LibertyError(f"function {text!r} has extra text from token {position}")
    return program


def evaluate(program, values):
    """Kleene evaluation over 0, 1 and None (X)."""
    stack = []
    for token in program:
        if token == "~":
            value = stack.pop()
            stack.append(None if value is None else 1 - value)
        elif token in ("&", "|", "^"):
            right = stack.pop()
            left = stack.pop()
            if token == "&":
                stack.append(0 if 0 in (left, right) else (None if None in (left, right) else 1))
            elif token == "|":
                stack.append(1 if 1 in (left, right) else (None if None in (left, right) else 0))
            else:
                stack.append(None if None in (left, right) else left ^ right)
        elif token in ("0", "1"):
            stack.append(int(token))
        else:
            stack.append(values[int(token[1:])])
    if len(stack) != 1:
        raise LibertyError(f"malformed program {' '.join(program)}")
    return stack[0]


def support(program):
    return sorted({int(token[1:]) for token in program if token[0] == "a"})


def remap(program, mapping):
    return [f"a{mapping[int(token[1:])]}" if token[0] == "a" else token for token in program]


# SUM OF PRIME IMPLICANTS
# A sum of all prime implicants evaluates exactly under Kleene logic, so the clock-gate enable
# read from a statetable is written that way.


def prime_sum(minterms, count):
    implicants = {tuple(bits) for bits in minterms}
    primes = set()
    while implicants:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(implicants, key=str), 2):
            differ = [i for i in range(count) if first[i] != second[i]]
            if len(differ) == 1 and "-" not in (first[differ[0]], second[differ[0]]):
                combined = list(first)
                combined[differ[0]] = "-"
                merged.add(tuple(combined))
                used.update((first, second))
        primes |= implicants - used
        implicants = merged
    if not primes:
        return ["0"]
    program = []
    ordered = sorted(primes, key=lambda term: [(bit == "-", str(bit)) for bit in term])
    for term_index, term in enumerate(ordered):
        literals = [(f"a{i}" if bit == 1 else f"a{i} ~") for i, bit in enumerate(term) if bit != "-"]
        if not literals:
            return ["1"]
        term_program = literals[0].split()
        for literal in literals[1:]:
            term_program += literal.split() + ["&"]
        program += term_program
        if term_index:
            program.append("|")
    return program


# CELLS


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.inputs = []
        self.outputs = {}
        self.functions = {}
        self.internal = []
        self.operands = []
        self.ff = None
        self.latch = None
        self.clock_gate = None
        self.clock_pins = []
        self.buses = {}

    def __repr__(self):
        return f"Cell({self.name})"


def bus_bits(name, group, types, path):
    type_name = group.attributes.get("bus_type")
    if type_name not in types:
        raise LibertyError(f"{path}: bus {name} has unknown bus_type {type_name}")
    first, last = types[type_name]
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def build_cell(group, library, types, path):
    name = group.arguments[0]
    cell = Cell(name, library)
    pin_groups = []
    for child in group.groups:
        if child.kind == "pin":
            for pin in child.arguments:
                pin_groups.append((pin, child))
        elif child.kind == "bus":
            bits = bus_bits(child.arguments[0], child, types, path)
            cell.buses[child.arguments[0]] = bits
            for bit in bits:
                pin_groups.append((bit, child))
    for pin, pin_group in pin_groups:
        direction = pin_group.attributes.get("direction")
        if direction not in ("input", "output", "internal", "inout"):
            raise LibertyError(f"{path}: pin {name}/{pin} has direction {direction}")
        if direction == "inout":
            raise LibertyError(f"{path}: pin {name}/{pin} is bidirectional, which the model does not support")
        cell.pins[pin] = direction
        if direction == "input":
            cell.inputs.append(pin)
            if pin_group.attributes.get("clock") == "true":
                cell.clock_pins.append(pin)
        elif direction == "internal":
            cell.internal.append(pin_group.attributes.get("internal_node", pin))
        if direction == "output":
            function = pin_group.attributes.get("function", pin_group.attributes.get("state_function"))
            cell.functions[pin] = function
        for attribute in ("three_state", "x_function"):
            if attribute in pin_group.attributes:
                raise LibertyError(f"{path}: pin {name}/{pin} has {attribute}, which the model does not support")

    storage = [child for child in group.groups if child.kind in ("ff", "latch", "statetable")]
    if len(storage) > 1:
        raise LibertyError(f"{path}: cell {name} has more than one ff, latch or statetable group")
    operands = list(cell.inputs)
    if storage and storage[0].kind in ("ff", "latch"):
        operands += list(storage[0].arguments)
    elif storage:
        operands += storage[0].arguments[1].split()
    cell.operands = operands

    for pin, function in cell.functions.items():
        cell.outputs[pin] = None if function is None else parse_function(function, operands)

    if storage and storage[0].kind == "ff":
        cell.ff = read_ff(storage[0], cell, path)
    elif storage and storage[0].kind == "latch":
        cell.latch = read_latch(storage[0], cell, path)
    elif storage:
        cell.clock_gate = read_clock_gate(storage[0], group, cell, pin_groups, path)
    return cell


def read_ff(group, cell, path):
    if len(group.arguments) != 2:
        raise LibertyError(f"{path}: ff group of {cell.name} needs two state names")
    inputs = cell.inputs
    ff = {"state": group.arguments[0], "inverse": group.arguments[1]}
    for key in ("clocked_on", "next_state", "clear", "preset"):
        text = group.attributes.get(key)
        ff[key] = None if text is None else parse_function(text, inputs)
    for key in ("clear_preset_var1", "clear_preset_var2"):
        ff[key] = group.attributes.get(key)
    if ff["clocked_on"] is None or ff["next_state"] is None:
        raise LibertyError(f"{path}: ff group of {cell.name} lacks clocked_on or next_state")
    for key in ("clocked_on_also", "next_state_also"):
        if key in group.attributes:
            raise LibertyError(f"{path}: ff group of {cell.name} has {key}, which the model does not support")
    return ff


def read_latch(group, cell, path):
    latch = {"state": group.arguments[0], "inverse": group.arguments[1] if len(group.arguments) > 1 else None}
    for key in ("enable", "data_in", "clear", "preset"):
        text = group.attributes.get(key)
        latch[key] = None if text is None else parse_function(text, cell.inputs)
    return latch


def read_clock_gate(group, cell_group, cell, pin_groups, path):
    name = cell.name
    if len(group.arguments) != 2:
        raise LibertyError(f"{path}: statetable of {name} needs an input list and a state list")
    table_inputs = group.arguments[0].split()
    states = group.arguments[1].split()
    if len(states) != 1:
        raise LibertyError(f"{path}: statetable of {name} has {len(states)} states, the model reads one")
    rows_text = group.attributes.get("table")
    if rows_text is None:
        raise LibertyError(f"{path}: statetable of {name} has no table")

    role = {}
    for pin, pin_group in pin_groups:
        for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin_group.attributes.get(attribute) == "true":
                role[attribute] = pin
    if "clock_gate_clock_pin" not in role or "clock_gate_out_pin" not in role:
        raise LibertyError(f"{path}: statetable cell {name} does not mark its clock and output pins")
    clock = role["clock_gate_clock_pin"]
    output = role["clock_gate_out_pin"]
    if clock not in table_inputs:
        raise LibertyError(f"{path}: statetable of {name} does not list the clock pin {clock}")
    for pin in table_inputs:
        if pin not in cell.inputs:
            raise LibertyError(f"{path}: statetable of {name} lists {pin}, which is not an input")

    # Table rows
    others = [pin for pin in table_inputs if pin != clock]
    next_by_level = {0: {}, 1: {}}
    for row in rows_text.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(table_inputs) or len(fields[1]) != 1 or len(fields[2]) != 1:
            raise LibertyError(f"{path}: cannot read statetable row {row.strip()!r} of {name}")
        values = dict(zip(table_inputs, fields[0]))
        current, following = fields[1][0], fields[2][0]
        for value in fields[0]:
            if value not in ("L", "H", "-"):
                raise LibertyError(f"{path}: statetable row {row.strip()!r} of {name} has input value {value}")
        if current != "-" or following not in ("L", "H", "N"):
            raise LibertyError(f"{path}: statetable row {row.strip()!r} of {name} is not a transparent latch row")
        levels = [0, 1] if values[clock] == "-" else [{"L": 0, "H": 1}[values[clock]]]
        choices = [[0, 1] if values[pin] == "-" else [{"L": 0, "H": 1}[values[pin]]] for pin in others]
        for level in levels:
            for combination in itertools.product(*choices):
                previous = next_by_level[level].get(combination)
                if previous is not None and previous != following:
                    raise LibertyError(f"{path}: statetable of {name} has conflicting rows for {combination}")
                next_by_level[level][combination] = following

    # The opaque level holds for every combination, the transparent level follows the inputs
    full = set(itertools.product((0, 1), repeat=len(others)))
    opaque = [level for level in (0, 1) if set(next_by_level[level]) == full and set(next_by_level[level].values()) == {"N"}]
    transparent = [level for level in (0, 1) if set(next_by_level[level]) == full and "N" not in next_by_level[level].values()]
    if len(opaque) != 1 or len(transparent) != 1 or opaque == transparent:
        raise LibertyError(f"{path}: statetable of {name} is not a latch on one clock level")
    level = transparent[0]
    minterms = [combination for combination, value in sorted(next_by_level[level].items()) if value == "H"]
    local = prime_sum(minterms, len(others))
    enable = remap(local, {i: cell.inputs.index(pin) for i, pin in enumerate(others)})

    # GCLK must be the clock ANDed with the latch
    function = cell.outputs.get(output)
    if function is None:
        raise LibertyError(f"{path}: clock gate {name} has no state_function on {output}")
    state_index = len(cell.inputs)
    clock_index = cell.inputs.index(clock)
    for clock_value, state_value in itertools.product((0, 1), repeat=2):
        values = [0] * len(cell.operands)
        values[clock_index] = clock_value
        values[state_index] = state_value
        if evaluate(function, values) != (clock_value & state_value):
            raise LibertyError(f"{path}: clock gate {name} output is not the clock ANDed with its latch")
    if level != 0:
        raise LibertyError(f"{path}: clock gate {name} latch is transparent while the clock is high")
    return {
        "enable": enable,
        "clock": clock,
        "output": output,
        "state": states[0],
        "enable_pin": role.get("clock_gate_enable_pin"),
        "test_pin": role.get("clock_gate_test_pin"),
        "transparent_level": level,
        "style": cell_group.attributes.get("clock_gating_integrated_cell"),
    }


def read_cells(paths, names=None):
    """Cells of the given Liberty files by name. The first file that defines a cell wins."""
    wanted_names = None if names is None else set(names)
    cells = {}

    def wanted(kind, arguments):
        if kind != "cell":
            return True
        name = arguments[0] if arguments else None
        return name not in cells and (wanted_names is None or name in wanted_names)

    for path in paths:
        text = read_text(path)
        root = Group(None, [])
        parse_body(text, 0, root, path, wanted)
        for library in root.groups:
            types = {}
            for child in library.groups:
                if child.kind == "type":
                    try:
                        types[child.arguments[0]] = (int(child.attributes["bit_from"]), int(child.attributes["bit_to"]))
                    except (KeyError, ValueError, IndexError):
                        raise LibertyError(f"{path}: type group {child.arguments} lacks bit_from or bit_to")
            for child in library.groups:
                if child.kind == "cell":
                    cells[child.arguments[0]] = build_cell(child, library.arguments[0] if library.arguments else "", types, path)
    return cells
