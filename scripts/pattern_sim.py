#!/usr/bin/env python3
import argparse
import array
import collections
import concurrent.futures
import hashlib
import itertools
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import cell_model, liberty_cells, netlist_masters  # noqa: E402

TOP = "pattern_sim_tb"
DESIGN = "tabora_rcb"
INPUT_CODES = {"0": 0, "1": 1, "N": 2, "P": 3}
OUTPUT_CODES = {"0": 0, "1": 1, "X": 2}


class StilError(Exception):
    pass


STIL_TEXT = []


# STIL READER
# Reads the subset that dft/stil.py writes and stops on anything else.

TOKEN = re.compile(r"\s+|(?P<ann>\{\*.*?\*\})|\"(?P<quoted>[^\"]*)\"|'(?P<expr>[^']*)'|(?P<punct>[{};=:])"
                   r"|(?P<repeat>\\r\d+)|(?P<word>[^\s{};=:\"']+)", re.S)


def tokens(text):
    result = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind is not None:
            result.append((kind, match.group(kind), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise StilError(f"line {line}: cannot read '{text[position:position + 20]}'")
    return result


class Statement:
    def __init__(self, words, block, offset):
        self.words = words
        self.block = block
        self.offset = offset

    def fail(self, message):
        text = " ".join(str(word[1]) for word in self.words)[:60]
        raise StilError(f"near '{text}' (line {text_line(self.offset)}): {message}")


def statements(items, position=0, closing=False):
    result = []
    words = []
    offset = None
    while position < len(items):
        kind, value, where = items[position]
        offset = where if offset is None else offset
        if kind == "punct" and value == ";":
            result.append(Statement(words, None, offset))
            words, offset = [], None
        elif kind == "punct" and value == "{":
            block, position = statements(items, position + 1, closing=True)
            result.append(Statement(words, block, offset))
            words, offset = [], None
        elif kind == "punct" and value == "}":
            if not closing or words:
                raise StilError(f"line {text_line(where)}: unexpected '}}'")
            return result, position
        elif kind == "ann":
            if [word[1] for word in words] != ["Ann"]:
                raise StilError(f"line {text_line(where)}: annotation without Ann")
            result.append(Statement(words + [(kind, value, where)], None, offset))
            words, offset = [], None
        else:
            words.append((kind, value, where))
        position += 1
    if closing or words:
        raise StilError("unexpected end of file")
    return result, position


def text_line(offset):
    return STIL_TEXT[0].count("\n", 0, offset) + 1 if STIL_TEXT else "?"


def values(statement):
    return [value for _, value, _ in statement.words]


class Stil:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        STIL_TEXT[:] = [text]
        top, _ = statements(tokens(text))
        self.signals = {}
        self.order = []
        self.groups = {}
        self.waveforms = {}
        self.period = None
        self.chains = []
        self.procedures = {}
        self.macros = {}
        self.pattern = None
        if not top or values(top[0]) != ["STIL", "1.0"]:
            raise StilError("the file does not start with STIL 1.0")
        handlers = {"Header": self.header, "Signals": self.read_signals, "SignalGroups": self.read_groups,
                    "Timing": self.read_timing, "ScanStructures": self.read_scan, "Procedures": self.read_procedures,
                    "MacroDefs": self.read_macros, "PatternBurst": self.read_burst, "PatternExec": self.read_exec,
                    "Pattern": self.read_pattern}
        for statement in top[1:]:
            words = values(statement)
            if not words or words[0] not in handlers or statement.block is None:
                statement.fail("unknown block")
            handlers[words[0]](statement)
        if self.pattern is None or self.period is None or not self.chains:
            raise StilError("Pattern, Timing or ScanStructures missing")
        if self.burst != [self.pattern_name] or self.exec_burst != self.burst_name:
            raise StilError("PatternBurst and PatternExec do not name the pattern")

    def header(self, statement):
        for item in statement.block:
            if values(item)[:1] != ["Title"]:
                item.fail("unknown header statement")

    def read_signals(self, statement):
        for item in statement.block:
            kinds = [kind for kind, _, _ in item.words]
            words = values(item)
            if kinds[:1] != ["quoted"] or len(words) != 2 or words[1] not in ("In", "Out"):
                item.fail("bad signal")
            role = None
            if item.block is not None:
                inner = [values(sub) for sub in item.block]
                if inner not in ([["ScanIn"]], [["ScanOut"]]):
                    item.fail("unknown signal attribute")
                role = inner[0][0]
                if (role == "ScanIn") != (words[1] == "In"):
                    item.fail("scan role against direction")
            self.signals[words[0]] = {"direction": words[1], "scan": role}
            self.order.append(words[0])

    def signal_list(self, expression, statement):
        names = []
        for part in expression.split("+"):
            part = part.strip()
            if not (part.startswith('"') and part.endswith('"')):
                statement.fail("bad signal expression")
            name = part[1:-1]
            if name in self.groups:
                names += self.groups[name]
            elif name in self.signals:
                names.append(name)
            else:
                statement.fail(f"unknown signal {name}")
        return names

    def resolve(self, name, statement):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        statement.fail(f"unknown signal or group {name}")

    def read_groups(self, statement):
        for item in statement.block:
            kinds = [kind for kind, _, _ in item.words]
            if kinds != ["quoted", "punct", "expr"]:
                item.fail("bad group")
            name, _, expression = values(item)
            self.groups[name] = self.signal_list(expression, item)

    def read_timing(self, statement):
        tables = [item for item in statement.block]
        if len(tables) != 1 or values(tables[0])[0] != "WaveformTable":
            statement.fail("exactly one WaveformTable is supported")
        self.table = values(tables[0])[1]
        for item in tables[0].block:
            words = values(item)
            if words[0] == "Period" and item.block is None:
                self.period = nanoseconds(words[1], item)
            elif words[0] == "Waveforms" and item.block is not None:
                for entry in item.block:
                    kind, name, _ = entry.words[0]
                    signals = self.signal_list(name, entry) if kind == "expr" else self.resolve(name, entry)
                    for definition in entry.block or entry.fail("no waveforms"):
                        wfcs = values(definition)
                        if len(wfcs) != 1 or definition.block is None:
                            definition.fail("bad waveform")
                        events = []
                        for event in definition.block:
                            event_words = values(event)
                            if len(event_words) != 2:
                                event.fail("bad event")
                            events.append((nanoseconds(event_words[0], event), event_words[1].split("/")))
                        for position, wfc in enumerate(wfcs[0]):
                            chosen = []
                            for when, alternatives in events:
                                if len(alternatives) not in (1, len(wfcs[0])):
                                    definition.fail("event list does not match the characters")
                                chosen.append((when, alternatives[position if len(alternatives) > 1 else 0]))
                            for signal in signals:
                                self.waveforms.setdefault(signal, {})[wfc] = chosen
            else:
                item.fail("unknown waveform table statement")

    def read_scan(self, statement):
        for item in statement.block:
            words = values(item)
            if words[0] != "ScanChain" or item.block is None:
                item.fail("unknown scan structure")
            chain = {"name": words[1]}
            for entry in item.block:
                entry_words = values(entry)
                key = entry_words[0]
                if key == "ScanLength":
                    chain["length"] = int(entry_words[1])
                elif key in ("ScanIn", "ScanOut", "ScanMasterClock"):
                    chain[key] = entry_words[1]
                elif key == "ScanInversion":
                    chain["inversion"] = int(entry_words[1])
                elif key == "ScanCells":
                    cells, links, inverted = [], [], 0
                    for word in entry_words[1:]:
                        if word == "!":
                            inverted ^= 1
                        else:
                            cells.append(word)
                            links.append(inverted)
                            inverted = 0
                    chain["cells"] = cells
                    chain["links"] = links + [inverted]
                else:
                    entry.fail("unknown scan chain statement")
            if len(chain.get("cells", [])) != chain.get("length"):
                item.fail("ScanLength does not match ScanCells")
            if sum(chain["links"]) % 2 != chain.get("inversion"):
                item.fail("ScanInversion does not match the cells' inversions")
            for key in ("ScanIn", "ScanOut"):
                if self.signals.get(chain.get(key), {}).get("scan") != key:
                    item.fail(f"{key} is not a {key} signal")
            self.chains.append(chain)

    def read_block(self, statement):
        body = []
        for item in statement.block:
            words = values(item)
            label = None
            if len(words) > 2 and words[1] == ":":
                label, words = words[0], words[2:]
            if words and words[0] == "W" and len(words) == 2:
                if words[1] != self.table:
                    item.fail("unknown waveform table")
            elif words == ["V"] and item.block is not None:
                body.append(("V", label, self.assignments(item)))
            elif words == ["Shift"] and item.block is not None:
                inner = [values(sub) for sub in item.block]
                if inner != [["V"]]:
                    item.fail("a Shift holds exactly one V")
                body.append(("Shift", label, self.assignments(item.block[0])))
            elif words[:1] == ["Macro"] and len(words) == 2 and item.block is None:
                body.append(("Macro", label, words[1]))
            elif words[:1] == ["Call"] and len(words) == 2 and item.block is not None:
                body.append(("Call", label, (words[1], self.assignments(item))))
            elif len(item.words) == 2 and item.words[1][0] == "ann":
                continue
            else:
                item.fail("unsupported statement")
        return body

    def assignments(self, statement):
        result = []
        for item in statement.block:
            kinds = [kind for kind, _, _ in item.words]
            words = values(item)
            if kinds[:2] != ["quoted", "punct"] or words[1] != "=":
                item.fail("bad assignment")
            signals = self.resolve(words[0], item)
            if kinds[2:] == ["repeat", "word"]:
                data = words[3] * int(words[2][2:])
            elif kinds[2:] == ["word"]:
                data = words[2]
            else:
                item.fail("bad assignment data")
            result.append((words[0], signals, data))
        return result

    def read_procedures(self, statement):
        for item in statement.block:
            self.procedures[values(item)[0]] = self.read_block(item)

    def read_macros(self, statement):
        for item in statement.block:
            self.macros[values(item)[0]] = self.read_block(item)

    def read_burst(self, statement):
        self.burst_name = values(statement)[1]
        lists = [values(item) for item in statement.block]
        if len(lists) != 1 or lists[0] != ["PatList"]:
            statement.fail("bad PatternBurst")
        self.burst = [values(item)[0] for item in statement.block[0].block]

    def read_exec(self, statement):
        inner = [values(item) for item in statement.block]
        if len(inner) != 1 or inner[0][0] != "PatternBurst":
            statement.fail("bad PatternExec")
        self.exec_burst = inner[0][1]

    def read_pattern(self, statement):
        if self.pattern is not None:
            statement.fail("one Pattern block is supported")
        self.pattern_name = values(statement)[1]
        self.pattern = self.read_block(statement)


def nanoseconds(text, statement):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)ns", text)
    if not match:
        statement.fail(f"time {text} is not in ns")
    return float(match.group(1))


# WAVEFORMS
# The bench drives inputs at one force time, pulses clocks at one rise and fall time and strobes
# outputs at one time before the rise. Any other waveform shape is refused.


def timing(stil):
    force, rise, fall, strobe = set(), set(), set(), set()
    for name in stil.order:
        direction = stil.signals[name]["direction"]
        table = stil.waveforms.get(name)
        if not table:
            raise StilError(f"signal {name} has no waveforms")
        for wfc, events in table.items():
            shape = [event for _, event in events]
            if direction == "In" and wfc in "01N" and shape == ["DUN"["01N".index(wfc)]]:
                force.add(events[0][0])
            elif direction == "In" and wfc == "P" and shape == ["D", "U", "D"]:
                force.add(events[0][0])
                rise.add(events[1][0])
                fall.add(events[2][0])
            elif direction == "Out" and wfc in "01X" and shape == ["X", "LHX"["01X".index(wfc)]]:
                strobe.add(events[1][0])
            else:
                raise StilError(f"signal {name}: waveform {wfc} {events} is not supported")
    if len(force) != 1 or len(strobe) != 1 or len(rise) > 1 or len(fall) > 1:
        raise StilError("inputs, strobes and clock edges must each share one time")
    times = {"force": force.pop(), "strobe": strobe.pop(), "rise": rise.pop() if rise else None,
             "fall": fall.pop() if fall else None, "period": stil.period}
    if times["rise"] is None or not times["force"] < times["strobe"] < times["rise"] < times["fall"] < stil.period:
        raise StilError(f"event order {times} is not force, strobe, rise, fall within the period")
    return times


# VECTOR STREAM
# The pattern is expanded into vectors. Scan ports go into one word per vector; every other
# signal's state forms a control record, and runs of vectors that share one are steps.


class Stream:
    def __init__(self, stil):
        self.stil = stil
        self.scan_in = [name for name in stil.order if stil.signals[name]["scan"] == "ScanIn"]
        self.scan_out = [name for name in stil.order if stil.signals[name]["scan"] == "ScanOut"]
        self.controls_in = [name for name in stil.order if stil.signals[name]["direction"] == "In" and name not in self.scan_in]
        self.controls_out = [name for name in stil.order if stil.signals[name]["direction"] == "Out" and name not in self.scan_out]
        if 2 * (len(self.scan_in) + len(self.scan_out)) > 64:
            raise StilError("more than 32 scan ports")
        self.state = {name: ("N" if stil.signals[name]["direction"] == "In" else "X") for name in stil.order}
        self.record_index = {}
        self.records = []
        self.record_measures = []
        self.measures = array.array("H")
        self.words = array.array("Q")
        self.record_of_vector = array.array("I")
        self.calls = []
        for kind, label, body in stil.pattern:
            self.statement(kind, label, body, None)

    def set(self, name, wfc):
        direction = self.stil.signals[name]["direction"]
        allowed = INPUT_CODES if direction == "In" else OUTPUT_CODES
        if wfc not in allowed or wfc not in self.stil.waveforms[name]:
            raise StilError(f"{name} = {wfc} has no waveform")
        self.state[name] = wfc

    def vector(self):
        state = self.state
        index = self.record()
        word = 0
        shift = 0
        for name in self.scan_in:
            word |= INPUT_CODES[state[name]] << shift
            shift += 2
        for name in self.scan_out:
            word |= OUTPUT_CODES[state[name]] << shift
            shift += 2
        self.words.append(word)
        self.record_of_vector.append(index)
        self.measures.append(self.record_measures[index] + sum(1 for name in self.scan_out if state[name] != "X"))

    def shift(self, body, call):
        parameters, used = call["parameters"], call["used"]
        feeding = {}
        for group_name, signals, data in body:
            if set(data) == {"#"} and group_name not in parameters:
                if len(data) != len(signals):
                    raise StilError(f"{group_name}: {len(data)} '#' for {len(signals)} signals")
                for name in signals:
                    if name in parameters:
                        feeding[name] = parameters[name][used[name]:]
            elif set(data) == {"#"}:
                raise StilError(f"call {call['label']}: a Shift takes data per signal")
            else:
                self.apply([(group_name, signals, data)], {}, {})
        lengths = {len(text) for text in feeding.values()}
        if len(lengths) != 1 or set(feeding) - set(self.scan_in) - set(self.scan_out):
            raise StilError(f"call {call['label']}: shift data of unequal lengths or on other than scan ports")
        count = lengths.pop()
        for name, text in feeding.items():
            allowed = INPUT_CODES if name in self.scan_in else OUTPUT_CODES
            if set(text) - set(allowed) - {"P"} or "P" in text or not set(text) <= set(self.stil.waveforms[name]):
                raise StilError(f"call {call['label']}: {name} data has characters without waveforms")
            used[name] += count
        call["shift_start"] = len(self.words)
        call["shifts"] = count
        if count == 0:
            return
        record = self.record()
        outputs = self.record_measures[record]
        ports = self.scan_in + self.scan_out
        columns = [feeding.get(name, self.state[name] * count) for name in ports]
        table = str.maketrans("01NXP", "01223")
        for chars in zip(*reversed(columns)):
            self.words.append(int("".join(chars).translate(table), 4))
        for name, column in zip(ports, columns):
            self.state[name] = column[-1]
        strobes = columns[len(self.scan_in):]
        for chars in zip(*strobes) if strobes else [()] * count:
            self.record_of_vector.append(record)
            self.measures.append(outputs + sum(1 for char in chars if char != "X"))

    def record(self):
        state = self.state
        record = tuple(state[name] for name in self.controls_in) + tuple(state[name] for name in self.controls_out)
        index = self.record_index.get(record)
        if index is None:
            index = self.record_index[record] = len(self.records)
            self.records.append(record)
            self.record_measures.append(sum(1 for name in self.controls_out if state[name] != "X"))
        return index

    def apply(self, assignments, parameters, used):
        for group_name, signals, data in assignments:
            if set(data) == {"#"}:
                if len(data) != len(signals):
                    raise StilError(f"{group_name}: {len(data)} '#' for {len(signals)} signals")
                if group_name in parameters:
                    text = parameters[group_name]
                    start = used[group_name]
                    if start + len(signals) > len(text):
                        raise StilError(f"parameter {group_name} runs out")
                    for offset, name in enumerate(signals):
                        self.set(name, text[start + offset])
                    used[group_name] = start + len(signals)
                else:
                    for name in signals:
                        if name in parameters:
                            text = parameters[name]
                            if used[name] >= len(text):
                                raise StilError(f"parameter {name} runs out")
                            self.set(name, text[used[name]])
                            used[name] += 1
            elif "#" in data:
                raise StilError(f"{group_name}: mixed data and '#'")
            else:
                if len(data) != len(signals):
                    raise StilError(f"{group_name}: {len(data)} values for {len(signals)} signals")
                for name, wfc in zip(signals, data):
                    self.set(name, wfc)

    def statement(self, kind, label, body, call):
        if kind == "V":
            self.apply(body, call["parameters"] if call else {}, call["used"] if call else {})
            self.vector()
        elif kind == "Shift":
            self.shift(body, call)
        elif kind == "Macro":
            if body not in self.stil.macros:
                raise StilError(f"unknown macro {body}")
            for item in self.stil.macros[body]:
                self.statement(*item, None)
        elif kind == "Call":
            name, assignments = body
            if name not in self.stil.procedures:
                raise StilError(f"unknown procedure {name}")
            parameters = {}
            for group_name, signals, data in assignments:
                if len(signals) > 1 and len(data) != len(signals):
                    raise StilError(f"call {name}: {group_name} has {len(data)} values for {len(signals)} signals")
                parameters[group_name] = data
            record = {"label": label, "procedure": name, "parameters": parameters,
                      "used": collections.Counter(), "start": len(self.words), "shift_start": None, "shifts": 0}
            for item in self.stil.procedures[name]:
                self.statement(*item, record)
            for parameter, text in parameters.items():
                if record["used"][parameter] != len(text):
                    raise StilError(f"call {label or name}: parameter {parameter} used {record['used'][parameter]} of {len(text)}")
            record["end"] = len(self.words)
            del record["parameters"], record["used"]
            self.calls.append(record)
        else:
            raise StilError(f"{kind} is not supported here")

    # RUNS
    # A labelled call starts a pattern. A run of one label covers its calls and the next labelled
    # call, which unloads it; compares in the run's first call belong to the previous pattern.

    def labels(self):
        return [call["label"] for call in self.calls if call["label"]]

    def run_range(self, label, last=None):
        starts = [index for index, call in enumerate(self.calls) if call["label"]]
        names = [self.calls[index]["label"] for index in starts]
        for name in (label, last or label):
            if name not in names:
                raise StilError(f"no call labelled {name}")
        first = names.index(label)
        final = names.index(last or label)
        if final + 1 < len(starts):
            end = self.calls[starts[final + 1]]["end"]
        else:
            end = self.calls[-1]["end"]
        if first == 0:
            return 0, end, 0
        return self.calls[starts[first]]["start"], end, self.calls[starts[first]]["end"]

    def chunks(self, count):
        names = self.labels()
        if len(names) < 2:
            raise StilError("the pattern has no labelled calls")
        size = -(-(len(names) - 1) // count)
        return [self.run_range(names[first], names[min(first + size, len(names) - 1) - 1])
                for first in range(0, len(names) - 1, size)]

    def compared(self, start, end, masked_until):
        return sum(self.measures[max(start, masked_until):end])

    def write(self, directory, start, end, masked_until, layout=None):
        os.makedirs(directory, exist_ok=True)
        if layout is not None:
            return self.write_binary(directory, start, end, masked_until, layout)
        steps = [(record, len(list(run))) for record, run in itertools.groupby(self.record_of_vector[start:end])]
        scan_mask = self.scan_mask()
        with open(os.path.join(directory, "scan.hex"), "w") as handle:
            for vector in range(start, min(masked_until, end)):
                handle.write(f"{(self.words[vector] | scan_mask) & ~(scan_mask >> 1):x}\n")
            handle.write("\n".join(map("{:x}".format, self.words[max(start, masked_until):end])) + "\n")
        with open(os.path.join(directory, "steps.hex"), "w") as handle:
            handle.writelines(f"{record:08x}{count:08x}\n" for record, count in steps)
        with open(os.path.join(directory, "controls.hex"), "w") as handle:
            for record in self.records:
                value = 0
                for position, wfc in enumerate(record):
                    code = INPUT_CODES[wfc] if position < len(self.controls_in) else OUTPUT_CODES[wfc]
                    value |= code << (2 * position)
                handle.write(f"{value:x}\n")
        return {"vectors": end - start, "steps": len(steps), "controls": len(self.records)}

    def scan_mask(self):
        mask = 0
        shift = 2 * len(self.scan_in)
        for _ in self.scan_out:
            mask |= 2 << shift
            shift += 2
        return mask

    def write_binary(self, directory, start, end, masked_until, layout):
        mask = self.scan_mask()
        words = self.words[start:end]
        for vector in range(start, min(masked_until, end)):
            words[vector - start] = (words[vector - start] | mask) & ~(mask >> 1)
        with open(os.path.join(directory, "scan.bin"), "wb") as handle:
            words.tofile(handle)
        steps = array.array("I")
        for record, run in itertools.groupby(self.record_of_vector[start:end]):
            steps.append(record)
            steps.append(len(list(run)))
        with open(os.path.join(directory, "steps.bin"), "wb") as handle:
            steps.tofile(handle)
        ports, count, outputs = layout
        table = array.array("Q")
        for record in self.records:
            fixed, random_mask, pulse = [0] * count, [0] * count, [0] * count
            for name, wfc in zip(self.controls_in, record):
                port, bit = ports[name]
                if wfc == "1":
                    fixed[port] |= 1 << bit
                elif wfc == "N":
                    random_mask[port] |= 1 << bit
                elif wfc == "P":
                    pulse[port] |= 1 << bit
            table.extend(fixed + random_mask + pulse)
            codes = [OUTPUT_CODES[wfc] for wfc in record[len(self.controls_in):]]
            codes += [2] * (outputs - len(codes))
            table.extend(sum(code << (8 * index) for index, code in enumerate(codes[offset:offset + 8]))
                         for offset in range(0, outputs, 8))
        with open(os.path.join(directory, "controls.bin"), "wb") as handle:
            table.tofile(handle)
        return {"vectors": end - start, "steps": len(steps) // 2, "controls": len(self.records)}

    def locate(self, vector, signal):
        for call in self.calls:
            if call["start"] <= vector < call["end"]:
                where = f"call {call['label'] or call['procedure']} vector {vector - call['start']}"
                if signal in self.scan_out and call["shift_start"] is not None:
                    shift = vector - call["shift_start"]
                    chain = next(chain for chain in self.stil.chains if chain["ScanOut"] == signal)
                    position = chain["length"] - 1 - shift
                    if 0 <= position < chain["length"]:
                        where += f", shift {shift}, cell {chain['cells'][position]}"
                return where
        return f"vector {vector}"


# NETLIST EDITS
# Each sampled fault sits behind a run-time select, so the netlist is compiled once for all of
# them. Select 0 is the good machine.

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)


def canonical(name):
    return name[1:] if name.startswith("\\") else name


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = {pin: (net, connection.start(2) + match.start(3), connection.end(2) + match.start(3))
                for connection in CONNECTION.finditer(match.group(3)) for pin, net in [connection.groups()]}
        instances[canonical(match.group(2))] = {"cell": match.group(1), "pins": pins}
    return instances


def fault_netlist(text, faults, instances, directions):
    edits = []
    declarations = []
    assigns = []
    by_pin = collections.defaultdict(list)
    for fault in faults:
        by_pin[(fault["instance"], fault["pin"])].append(fault)
    for (instance, pin), group in sorted(by_pin.items()):
        cell = instances.get(instance)
        if cell is None or pin not in cell["pins"]:
            raise StilError(f"fault site {instance}/{pin} is not in the netlist")
        net, start, end = cell["pins"][pin]
        if "{" in net or not net:
            raise StilError(f"fault site {instance}/{pin} is on a bus or open")
        selected = "".join(f"fault_select == 16'd{fault['select']} ? 1'b{fault['value']} : " for fault in group)
        if directions[cell["cell"]][pin] == "output":
            raw = f"fault_raw_{group[0]['select']}"
            declarations.append(f" wire {raw};")
            assigns.append(f" assign {net} = {selected}{raw};")
            edits.append((start, end, raw))
        else:
            edits.append((start, end, f"{selected}{net} "))
    edits.sort()
    pieces = []
    last = 0
    for start, end, replacement in edits:
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    header = re.search(r"module\s+" + DESIGN + r"\s*\(", text)
    text = text[:header.end()] + "fault_select, " + text[header.end():]
    close = text.index(");", header.end()) + 2
    text = text[:close] + "\n input [15:0] fault_select;\n" + "\n".join(declarations) + "\n" + text[close:]
    tail = text.rindex("endmodule")
    return text[:tail] + "\n".join(assigns) + "\n" + text[tail:]


# TESTBENCH


def testbench(stream, ports, times, sizes):
    stil = stream.stil
    bits = set()
    for direction, width, name in ports:
        if name == "fault_select":
            continue
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            bits.update((direction, f"{name}[{index}]") for index in range(min(high, low), max(high, low) + 1))
        else:
            bits.add((direction, name))
    wanted = {("input" if stil.signals[name]["direction"] == "In" else "output", name) for name in stil.order}
    if bits != wanted:
        extra = sorted(bits - wanted)[:3]
        missing = sorted(wanted - bits)[:3]
        raise StilError(f"STIL signals and netlist ports differ: ports without signals {extra}, signals without ports {missing}")
    control_width = 2 * (len(stream.controls_in) + len(stream.controls_out))
    lines = ["`timescale 1ns/1ps", f"module {TOP};"]
    for direction, width, name in ports:
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
    lines.append(f"  {DESIGN} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines += [f"  reg [63:0] scan [0:{sizes['vectors'] - 1}];",
              f"  reg [{control_width - 1}:0] controls [0:{sizes['controls'] - 1}];",
              f"  reg [63:0] steps [0:{sizes['steps'] - 1}];",
              f"  reg [{control_width - 1}:0] control;",
              "  reg [63:0] word;",
              "  reg [63:0] state;",
              "  reg [RANDOM_WIDTH:0] random_bits;",
              "  task automatic draw;",
              "    integer part;",
              "    for (part = 0; part <= RANDOM_WIDTH; part = part + 64) begin",
              "      state = state ^ (state << 13);",
              "      state = state ^ (state >> 7);",
              "      state = state ^ (state << 17);",
              "      random_bits = {random_bits, state};",
              "    end",
              "  endtask",
              "  integer step, vector, count, steps_used, vectors_used, seed, misses, compared, shown;",
              "  reg [1023:0] directory;",
              "  task automatic check(input integer position, input [1:0] code, input actual, input integer signal);",
              "    if (code != 2'd2) begin",
              "      compared = compared + 1;",
              "      if (actual !== code[0]) begin",
              "        misses = misses + 1;",
              "        if (shown < 50) $display(\"MISS vector %0d signal %0d got %b expected %b\", position, signal, actual, code[0]);",
              "        shown = shown + 1;",
              "      end",
              "    end",
              "  endtask",
              "  initial begin",
              "    if (!$value$plusargs(\"data=%s\", directory)) $fatal(1, \"no +data\");",
              "    if (!$value$plusargs(\"steps=%d\", steps_used)) $fatal(1, \"no +steps\");",
              "    if (!$value$plusargs(\"vectors=%d\", vectors_used)) $fatal(1, \"no +vectors\");",
              "    if (!$value$plusargs(\"fill=%d\", seed)) $fatal(1, \"no +fill\");",
              "    if (!$value$plusargs(\"fault=%d\", fault_select)) fault_select = 0;",
              "    state = 64'h9e3779b97f4a7c15 ^ {32'd0, seed};",
              "    random_bits = 0;",
              "    $readmemh({directory, \"/scan.hex\"}, scan, 0, vectors_used - 1);",
              "    $readmemh({directory, \"/steps.hex\"}, steps, 0, steps_used - 1);",
              f"    $readmemh({{directory, \"/controls.hex\"}}, controls, 0, {sizes['controls'] - 1});",
              "    misses = 0; compared = 0; shown = 0; vector = 0;"]
    for name in stream.controls_in + stream.scan_in:
        if stil.waveforms[name].get("P"):
            lines.append(f"    {name} = 1'b0;")
    # The summary waits one time step, because Verilator 5.046 printed stale counts when it followed
    # the loop in the same step.
    lines += ["    for (step = 0; step < steps_used; step = step + 1) begin",
              "      control = controls[steps[step][63:32]];",
              "      for (count = 0; count < steps[step][31:0]; count = count + 1) begin",
              "        word = scan[vector];",
              "        draw;"]
    random_used = 0
    for position, name in enumerate(stream.controls_in):
        code = f"control[{2 * position + 1}:{2 * position}]"
        if "N" in stil.waveforms[name]:
            lines.append(f"        {name} = {code} == 2'd2 ? random_bits[{random_used}] : {code} == 2'd1;")
            random_used += 1
        else:
            lines.append(f"        {name} = {code} == 2'd1;")
    for position, name in enumerate(stream.scan_in):
        code = f"word[{2 * position + 1}:{2 * position}]"
        lines.append(f"        {name} = {code} == 2'd2 ? random_bits[{random_used}] : {code} == 2'd1;")
        random_used += 1
    lines.append(f"        #{times['strobe'] - times['force']};")
    base = 2 * len(stream.scan_in)
    for position, name in enumerate(stream.scan_out):
        lines.append(f"        check(vector, word[{base + 2 * position + 1}:{base + 2 * position}], {name}, {position});")
    base = 2 * len(stream.controls_in)
    for position, name in enumerate(stream.controls_out):
        lines.append(f"        check(vector, control[{base + 2 * position + 1}:{base + 2 * position}], {name}, "
                     f"{len(stream.scan_out) + position});")
    lines.append(f"        #{times['rise'] - times['strobe']};")
    clocks = [(position, name) for position, name in enumerate(stream.controls_in) if "P" in stil.waveforms[name]]
    for position, name in clocks:
        lines.append(f"        if (control[{2 * position + 1}:{2 * position}] == 2'd3) {name} = 1'b1;")
    lines.append(f"        #{times['fall'] - times['rise']};")
    for position, name in clocks:
        lines.append(f"        {name} = 1'b0;")
    lines += [f"        #{times['period'] - times['fall'] + times['force']};",
              "        vector = vector + 1;",
              "      end",
              "    end",
              "    #1;",
              "    $display(\"compared %0d bits in %0d vectors, %0d misses\", compared, vector, misses);",
              "    $finish;",
              "  end",
              "endmodule"]
    text = "\n".join(lines) + "\n"
    return text.replace("RANDOM_WIDTH", str(max(random_used, 1) - 1))


def harness(stream, ports, times):
    stil = stream.stil
    inputs = [(name, width) for direction, width, name in ports if direction == "input" and name != "fault_select"]
    outputs = [(name, width) for direction, width, name in ports if direction == "output"]
    testbench(stream, ports, times, {"vectors": 1, "steps": 1, "controls": 1})
    index = {name: number for number, (name, _) in enumerate(inputs)}

    def split(signal):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", signal)
        return match.group(1), int(match.group(2) or 0)

    port_of = {}
    for signal in stream.controls_in + stream.scan_in:
        name, bit = split(signal)
        port_of[signal] = (index[name], bit)
    widths = {name: (max(map(int, re.findall(r"\d+", width))) + 1 if width else 1) for name, width in outputs + inputs}
    if any(widths[name] > 64 for name, _ in inputs):
        raise StilError("input ports wider than 64 bits are not supported")

    def read(signal):
        name, bit = split(signal)
        if widths[name] > 64:
            return f"(top->{name}[{bit // 32}] >> {bit % 32}) & 1"
        return f"(top->{name} >> {bit}) & 1"

    observed = stream.scan_out + stream.controls_out
    code = ["#include <cstdint>", "#include <cstdio>", "#include <cstdlib>", "#include <string>", "#include <vector>",
            f'#include "V{DESIGN}.h"', '#include "verilated.h"', "",
            f"static const int input_ports = {len(inputs)};",
            f"static const int outputs = {len(stream.controls_out)};",
            f"static const int output_words = {(len(stream.controls_out) + 7) // 8};",
            "",
            "template <typename T> static std::vector<T> load(const std::string& path) {",
            "    std::vector<T> data;",
            "    FILE* handle = fopen(path.c_str(), \"rb\");",
            "    if (!handle) { fprintf(stderr, \"cannot open %s\\n\", path.c_str()); exit(2); }",
            "    fseek(handle, 0, SEEK_END);",
            "    long size = ftell(handle);",
            "    fseek(handle, 0, SEEK_SET);",
            "    data.resize(size / sizeof(T));",
            "    if (fread(data.data(), sizeof(T), data.size(), handle) != data.size()) exit(2);",
            "    fclose(handle);",
            "    return data;",
            "}",
            "",
            "static std::string plusarg(VerilatedContext& context, const char* name) {",
            "    std::string match = context.commandArgsPlusMatch(name);",
            "    if (match.empty()) { fprintf(stderr, \"missing +%s\\n\", name); exit(2); }",
            "    return match.substr(match.find('=') + 1);",
            "}",
            "",
            f"static void drive(V{DESIGN}* top, const uint64_t* value) {{"]
    for number, (name, _) in enumerate(inputs):
        code.append(f"    top->{name} = value[{number}];")
    code += ["}", "", f"static int observe(V{DESIGN}* top, int signal) {{", "    switch (signal) {"]
    for number, signal in enumerate(observed):
        code.append(f"    case {number}: return {read(signal)};")
    code += ["    }", "    return -1;", "}", "",
             "int main(int argc, char** argv) {",
             "    VerilatedContext context;",
             "    context.commandArgs(argc, argv);",
             "    std::string data = plusarg(context, \"data=\");",
             "    uint64_t state = 0x9e3779b97f4a7c15ULL ^ std::stoull(plusarg(context, \"fill=\"));",
             "    int fault = std::stoi(plusarg(context, \"fault=\"));",
             "    std::vector<uint64_t> scan = load<uint64_t>(data + \"/scan.bin\");",
             "    std::vector<uint32_t> steps = load<uint32_t>(data + \"/steps.bin\");",
             "    std::vector<uint64_t> controls = load<uint64_t>(data + \"/controls.bin\");",
             "    const size_t record_words = 3 * input_ports + output_words;",
             f"    V{DESIGN}* top = new V{DESIGN}(&context);",
             "    top->fault_select = fault;",
             "    uint64_t value[input_ports];",
             "    uint64_t compared = 0, misses = 0, vector = 0;",
             "    for (size_t step = 0; step + 1 < steps.size(); step += 2) {",
             "        const uint64_t* record = &controls[steps[step] * record_words];",
             "        const uint8_t* expected = reinterpret_cast<const uint8_t*>(record + 3 * input_ports);",
             "        bool pulse = false;",
             "        for (int port = 0; port < input_ports; ++port) pulse |= record[2 * input_ports + port] != 0;",
             "        for (uint32_t count = 0; count < steps[step + 1]; ++count, ++vector) {",
             "            uint64_t word = scan[vector];",
             "            for (int port = 0; port < input_ports; ++port) {",
             "                value[port] = record[port];",
             "                if (record[input_ports + port]) {",
             "                    state ^= state << 13;",
             "                    state ^= state >> 7;",
             "                    state ^= state << 17;",
             "                    value[port] |= state & record[input_ports + port];",
             "                }",
             "            }",
             "            state ^= state << 13;",
             "            state ^= state >> 7;",
             "            state ^= state << 17;"]
    for number, signal in enumerate(stream.scan_in):
        port, bit = port_of[signal]
        code += [f"            {{ int code = (word >> {2 * number}) & 3;",
                 f"              uint64_t bit = code == 2 ? (state >> {number}) & 1 : code;",
                 f"              value[{port}] = (value[{port}] & ~(1ULL << {bit})) | (bit << {bit}); }}"]
    code += ["            drive(top, value);",
             "            top->eval();"]
    base = 2 * len(stream.scan_in)
    code += [f"            for (int signal = 0; signal < {len(stream.scan_out)}; ++signal) {{",
             f"                int code = (word >> ({base} + 2 * signal)) & 3;",
             "                if (code == 2) continue;",
             "                ++compared;",
             "                int actual = observe(top, signal);",
             "                if (actual != code) {",
             "                    if (misses < 50) printf(\"MISS vector %llu signal %d got %d expected %d\\n\", (unsigned long long)vector, signal, actual, code);",
             "                    ++misses;",
             "                }",
             "            }",
             "            for (int signal = 0; signal < outputs; ++signal) {",
             "                int code = expected[signal];",
             "                if (code == 2) continue;",
             "                ++compared;",
             f"                int actual = observe(top, {len(stream.scan_out)} + signal);",
             "                if (actual != code) {",
             f"                    if (misses < 50) printf(\"MISS vector %llu signal %d got %d expected %d\\n\", (unsigned long long)vector, {len(stream.scan_out)} + signal, actual, code);",
             "                    ++misses;",
             "                }",
             "            }",
             "            if (pulse) {",
             "                for (int port = 0; port < input_ports; ++port) value[port] |= record[2 * input_ports + port];",
             "                drive(top, value);",
             "                top->eval();",
             "                for (int port = 0; port < input_ports; ++port) value[port] &= ~record[2 * input_ports + port];",
             "                drive(top, value);",
             "                top->eval();",
             "            }",
             "        }",
             "    }",
             "    printf(\"compared %llu bits in %llu vectors, %llu misses\\n\", (unsigned long long)compared, (unsigned long long)vector, (unsigned long long)misses);",
             "    top->final();",
             "    delete top;",
             "    return 0;",
             "}"]
    layout = ({signal: port_of[signal] for signal in stream.controls_in}, len(inputs), len(stream.controls_out))
    return "\n".join(code) + "\n", layout


# BUILD AND RUN


class Bench:
    def __init__(self, args, stream):
        self.args = args
        self.stream = stream
        self.faults = []
        with open(args.netlist) as handle:
            text = handle.read()
        masters, ports = netlist_masters(args.netlist, DESIGN)
        macros = {os.path.splitext(os.path.basename(model))[0] for model in args.models}
        self.cells = liberty_cells(args.libs, masters - macros)
        self.directions = {name: {pin: info["direction"] for pin, info in cell["pins"].items()} for name, cell in self.cells.items()}
        self.instances = read_instances(text)
        self.text = text
        self.ports = [("input", "[15:0]", "fault_select")] + ports
        self.times = timing(stream.stil)
        self.lock = threading.Lock()
        self.prepared = {}

    def build(self, sizes):
        work = self.args.work
        os.makedirs(work, exist_ok=True)
        physical = sorted({cell["cell"] for cell in self.instances.values()} - set(self.cells)
                          - {os.path.splitext(os.path.basename(model))[0] for model in self.args.models})
        for name in physical:
            if not re.match(r"(TAPCELL|FILLER|DECAP)", name):
                raise StilError(f"cell {name} has no Liberty")
        models = "\n\n".join(cell_model(name, self.cells[name]) for name in sorted(self.cells))
        models += "\n\n" + "\n".join(f"module {name};\nendmodule" for name in physical) + "\n"
        netlist = fault_netlist(self.text, self.faults, self.instances, self.directions)
        if self.args.harness == "sv":
            self.top = TOP
            bench_name = f"{TOP}.sv"
            bench = testbench(self.stream, self.ports, self.times, sizes)
            self.layout = None
        else:
            self.top = DESIGN
            bench_name = "harness.cpp"
            bench, self.layout = harness(self.stream, self.ports, self.times)
        sources = {"cells.v": models, "netlist.v": netlist, bench_name: bench}
        digest = hashlib.sha256()
        for name in sorted(sources):
            digest.update(sources[name].encode())
        for path in self.args.models:
            with open(path, "rb") as handle:
                digest.update(handle.read())
        digest.update((self.args.compile or "").encode() + self.args.harness.encode())
        key = digest.hexdigest()[:16]
        self.directory = os.path.abspath(os.path.join(work, f"bench_{key}"))
        files = os.path.join(self.directory, "files.f")
        self.files = files
        stamp = os.path.join(self.directory, "built")
        if os.path.exists(stamp):
            print(f"bench {key} is built")
            return 0.0
        shutil.rmtree(self.directory, ignore_errors=True)
        os.makedirs(self.directory)
        for name, content in sources.items():
            with open(os.path.join(self.directory, name), "w") as handle:
                handle.write(content)
        with open(files, "w") as handle:
            for path in [os.path.join(self.directory, "cells.v"), *map(os.path.abspath, self.args.models),
                         os.path.join(self.directory, "netlist.v"), os.path.join(self.directory, bench_name)]:
                handle.write(path + "\n")
        started = time.time()
        if self.args.compile:
            command = self.args.compile.format(top=self.top, files=files, dir=os.path.join(self.directory, "build"))
            print(f"building bench {key}: {command}")
            with open(os.path.join(self.directory, "build.log"), "w") as log:
                result = subprocess.run(shlex.split(command), cwd=self.directory, stdout=log, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                raise StilError(f"bench build failed, see {self.directory}/build.log")
        with open(stamp, "w") as handle:
            handle.write(key + "\n")
        return time.time() - started

    def prepare(self, start, end, masked_until):
        key = f"data_{start}_{end}_{masked_until}"
        with self.lock:
            if key not in self.prepared:
                data = os.path.join(self.directory, key)
                self.prepared[key] = (data, self.stream.write(data, start, end, masked_until, self.layout))
        return self.prepared[key]

    def run(self, name, start, end, masked_until, seed, fault=0):
        data, sizes = self.prepare(start, end, masked_until)
        expected = self.stream.compared(start, end, masked_until)
        place = os.path.join(self.directory, "runs", name)
        os.makedirs(place, exist_ok=True)
        arguments = f"+data={data} +steps={sizes['steps']} +vectors={sizes['vectors']} +fill={seed} +fault={fault}"
        command = self.args.simulator.format(top=self.top, files=self.files, dir=os.path.join(self.directory, "build"),
                                             seed=seed, args=arguments)
        started = time.time()
        result = subprocess.run(shlex.split(command), cwd=place, capture_output=True, text=True)
        elapsed = time.time() - started
        output = result.stdout + result.stderr
        with open(os.path.join(place, "simulation.log"), "w") as handle:
            handle.write(output)
        summary = re.search(r"compared (\d+) bits in (\d+) vectors, (\d+) misses", output)
        outcome = {"name": name, "seconds": elapsed, "vectors": sizes["vectors"], "log": os.path.join(place, "simulation.log")}
        if result.returncode != 0 or not summary:
            outcome.update(status="error", detail=f"simulator exit {result.returncode}, no summary")
            return outcome
        compared, vectors, misses = map(int, summary.groups())
        if vectors != sizes["vectors"] or compared != expected:
            outcome.update(status="error", detail=f"compared {compared} of {expected} bits in {vectors} of {sizes['vectors']} vectors")
            return outcome
        outcome.update(status="miss" if misses else "pass", compared=compared, misses=misses)
        names = self.stream.scan_out + self.stream.controls_out
        outcome["first"] = [f"{self.stream.locate(start + int(vector), names[int(signal)])}: {names[int(signal)]} "
                            f"got {got}, expected {want}"
                            for vector, signal, got, want in re.findall(r"MISS vector (\d+) signal (\d+) got (\S+) expected (\S+)", output)[:5]]
        return outcome


# FAULTS


def read_fault_list(path):
    faults = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "fault" or len(words) != 10:
                raise StilError(f"{path}: cannot read {line.strip()[:80]}")
            faults[int(words[1])] = {"id": int(words[1]), "instance": words[2], "cell": words[3], "pin": words[4],
                                     "value": int(words[5])}
    return faults


def read_fault_report(path, faults):
    report = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "fault" or len(words) != 6 or int(words[1]) not in faults:
                raise StilError(f"{path}: cannot read {line.strip()[:80]}")
            report[int(words[1])] = {"class": words[2], "subclass": words[3], "pattern": words[5]}
    if set(report) != set(faults):
        raise StilError(f"{path} covers {len(report)} of {len(faults)} faults")
    return report


def unit(instance):
    return instance.split(".", 1)[0] if "." in instance else "top"


def spread_sample(candidates, count, rng):
    strata = collections.defaultdict(list)
    for fault in candidates:
        strata[(fault["cell"], unit(fault["instance"]))].append(fault)
    order = sorted(strata)
    rng.shuffle(order)
    for key in order:
        rng.shuffle(strata[key])
    sample = []
    while len(sample) < min(count, len(candidates)):
        for key in order:
            if strata[key] and len(sample) < count:
                sample.append(strata[key].pop())
    return sample


def spare_check(bench, report, faults):
    loads = collections.defaultdict(list)
    drivers = {}
    for name, cell in bench.instances.items():
        directions = bench.directions.get(cell["cell"])
        for pin, (net, _, _) in cell["pins"].items():
            for bit in re.split(r"\s*,\s*", net.strip("{} ")):
                if directions is None or directions.get(pin) == "input":
                    loads[bit].append(name)
                elif directions.get(pin) == "output":
                    drivers[bit] = (name, cell["cell"], pin)
    ports = {name for direction, width, name in bench.ports if direction == "output"}

    def is_tie(cell):
        pins = bench.cells[cell]["pins"]
        return not [pin for pin, info in pins.items() if info["direction"] == "input"] and \
            all(info["function"] in ("0", "1") for info in pins.values() if info["direction"] == "output")

    ties = {net for net, (_, cell, _) in drivers.items() if is_tie(cell)}
    unused = sorted({faults[number]["instance"] for number, entry in report.items()
                     if entry["subclass"] == "UU" and faults[number]["instance"].startswith("spare_")})
    unused_set = set(unused)
    problems = []
    for name in unused:
        cell = bench.instances[name]
        pins = bench.cells[cell["cell"]]["pins"]
        for pin, info in sorted(pins.items()):
            if info["direction"] not in ("input", "output"):
                continue
            net = cell["pins"].get(pin, ("", 0, 0))[0]
            if info["direction"] == "input" and net not in ties:
                problems.append(f"{name}/{pin} is on {net or 'no net'}, which is no tie net")
            elif info["direction"] == "output" and net:
                # A spare group's own tie cell may only feed the unused spares of that group.
                users = [user for user in loads[net] if not (is_tie(cell["cell"]) and user in unused_set)]
                if users or re.sub(r"\[\d+\]$", "", net) in ports:
                    problems.append(f"{name}/{pin} drives {net}, which has a load ({', '.join(users[:2]) or 'a port'})")
    return unused, problems


# COMMANDS


def patterns_command(args, stream, bench):
    jobs = []
    for seed in args.seeds:
        if args.only:
            for label in args.only:
                start, end, masked = stream.run_range(label)
                jobs.append((re.sub(r"\W+", "_", label) + f"_seed{seed}", start, end, masked, seed))
        else:
            # Loads set every chain, so the set splits into runs that start at a load. Each run
            # ends with the unload of its last pattern, and the first unload of a run is not compared.
            ranges = stream.chunks(args.jobs)
            total = sum(stream.compared(*limits) for limits in ranges)
            if total != stream.compared(0, len(stream.words), 0):
                print("FAIL the runs do not cover every compared bit exactly once")
                return 1
            for number, limits in enumerate(ranges):
                jobs.append((f"seed{seed}_part{number}", *limits, seed))
    outcomes = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for outcome in pool.map(lambda job: bench.run(*job), jobs):
            outcomes.append(outcome)
            describe(outcome)
    failed = [outcome for outcome in outcomes if outcome["status"] != "pass"]
    compared = sum(outcome.get("compared", 0) for outcome in outcomes)
    cpu = sum(outcome["seconds"] for outcome in outcomes)
    print(f"pattern runs {len(outcomes)}, failed {len(failed)}, {compared} bits compared, simulation {cpu:.1f} s")
    return 1 if failed else 0


def describe(outcome):
    detail = outcome.get("detail") or f"{outcome['compared']} bits compared, {outcome['misses']} misses"
    print(f"{outcome['name']}: {outcome['status']} ({detail}), {outcome['vectors']} vectors in {outcome['seconds']:.1f} s")
    for line in outcome.get("first", [])[:3]:
        print(f"  {line}")


def run_jobs(bench, jobs, args):
    results = collections.defaultdict(list)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(bench.run, name, start, end, masked, args.seeds[0], fault["select"]): fault
                   for fault, name, start, end, masked in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]["id"]].append(future.result())
    return results


def judge(faults, results, report, wanted):
    failures = 0
    for fault in faults:
        outcomes = results[fault["id"]]
        statuses = {outcome["status"] for outcome in outcomes}
        status = "error" if "error" in statuses else "miss" if "miss" in statuses else "pass"
        entry = report[fault["id"]]
        misses = sum(outcome.get("misses", 0) for outcome in outcomes)
        seconds = sum(outcome["seconds"] for outcome in outcomes)
        failures += status != wanted
        print(f"{'ok' if status == wanted else 'FAIL'} fault {fault['id']} {fault['instance']}/{fault['pin']} "
              f"stuck-at {fault['value']} ({fault['cell']}, {entry['class']} {entry['subclass']}, "
              f"pattern {entry['pattern']}): {status}, {misses} misses, {seconds:.1f} s", flush=True)
        for outcome in outcomes:
            if outcome.get("detail"):
                print(f"  {outcome['name']}: {outcome['detail']}")
        if status != wanted and wanted == "pass":
            for outcome in outcomes:
                for line in outcome.get("first", [])[:1]:
                    print(f"  {line}")
    return failures


def faults_command(args, stream, bench, report, sample, redundant):
    # Detected faults run the pattern that detects them, and the good machine runs the same
    # patterns with the selects in place. Redundant faults run the whole set.
    jobs = []
    for fault in sample:
        entry = report[fault["id"]]
        label = stream.labels()[0] if entry["subclass"] == "DI" else f"pattern {entry['pattern']}"
        jobs.append((fault, f"fault{fault['id']}", *stream.run_range(label)))
    good = {"id": "good", "select": 0}
    ranges = sorted({tuple(job[2:]) for job in jobs})
    jobs += [(good, "good_" + "_".join(map(str, limits)), *limits) for limits in ranges]
    results = run_jobs(bench, jobs, args)

    good_runs = results.pop("good", [])
    bad = [outcome for outcome in good_runs if outcome["status"] != "pass"]
    print(f"{'ok' if not bad else 'FAIL'} no fault forced: {len(good_runs) - len(bad)} of {len(good_runs)} pattern runs pass")
    for outcome in bad[:3]:
        print(f"  {outcome['name']}: {outcome.get('detail') or (outcome.get('first') or [''])[0]}")
    failures = len(bad) + judge(sample, results, report, "miss")

    jobs = [(fault, f"fault{fault['id']}_part{number}", *limits)
            for fault in redundant for number, limits in enumerate(stream.chunks(args.jobs))]
    results = run_jobs(bench, jobs, args)
    return failures + judge(redundant, results, report, "pass")


def main():
    parser = argparse.ArgumentParser(description="Gate-level simulation of STIL scan patterns")
    parser.add_argument("command", choices=["patterns", "faults", "flip"])
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--libs", nargs="+", default=[])
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--compile", help="build command with {top}, {files} and {dir}, if the simulator needs one")
    parser.add_argument("--simulator", help="run command with {top}, {files}, {dir}, {seed} and {args}")
    parser.add_argument("--work")
    parser.add_argument("--harness", choices=["cpp", "sv"], default="cpp",
                        help="C++ harness for Verilator, or a SystemVerilog testbench for event-driven simulators")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="+", help="labels of the patterns to run")
    parser.add_argument("--faults", help="fault list of the front end")
    parser.add_argument("--report", help="fault report of the engine")
    parser.add_argument("--sample", type=int, default=200)
    parser.add_argument("--redundant", type=int, default=25)
    parser.add_argument("--fault-seed", type=int, default=1)
    parser.add_argument("--plant", type=int, nargs="?", const=-1,
                        help="a detected fault to present as redundant, by default the first DS fault drawn")
    parser.add_argument("--out", help="flipped STIL file")
    args = parser.parse_args()

    started = time.time()
    try:
        stil = Stil(args.stil)
        stream = Stream(stil)
    except (StilError, ValueError, KeyError) as error:
        print(f"FAIL reading {args.stil}: {error}")
        return 1
    patterns = len([label for label in stream.labels() if label.startswith("pattern ")])
    print(f"read {args.stil}: {len(stil.chains)} chains, {patterns} patterns, {len(stream.words)} vectors, "
          f"{len(stream.records)} control records in {time.time() - started:.1f} s")

    if args.command == "flip":
        return flip(args, stil, stream)

    for option in ("netlist", "work", "simulator"):
        if not getattr(args, option):
            parser.error(f"--{option} is needed")
    try:
        bench = Bench(args, stream)
    except (StilError, ValueError, KeyError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    faults, report, sample, redundant, forced = {}, {}, [], [], []
    if args.command == "faults":
        if not args.faults or not args.report:
            parser.error("--faults and --report are needed")
        try:
            faults = read_fault_list(args.faults)
            report = read_fault_report(args.report, faults)
        except (StilError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        rng = random.Random(args.fault_seed)
        # A pin without a net cannot be forced; such faults are counted and left out of the draw.
        def connected(fault):
            cell = bench.instances.get(fault["instance"])
            return cell is not None and bool(cell["pins"].get(fault["pin"], ("",))[0])

        detected = [faults[number] for number, entry in sorted(report.items())
                    if entry["class"] == "DT" and entry["subclass"] in ("DS", "DI")]
        proved = [faults[number] for number, entry in sorted(report.items())
                  if entry["class"] == "UD" and entry["subclass"] in ("UR", "UB")]
        open_pins = [fault for fault in detected + proved if not connected(fault)]
        if open_pins:
            print(f"{len(open_pins)} detected or redundant faults sit on open pins and are not drawn, "
                  f"e.g. {open_pins[0]['instance']}/{open_pins[0]['pin']}")
        detected = [fault for fault in detected if connected(fault)]
        proved = [fault for fault in proved if connected(fault)]
        sample = spread_sample(detected, args.sample, rng)
        redundant = spread_sample(proved, args.redundant, rng)
        kinds = len({fault["cell"] for fault in sample})
        units = len({unit(fault["instance"]) for fault in sample})
        print(f"fault sample: {len(sample)} of {len(detected)} detected (DS and DI) over {kinds} cell kinds and "
              f"{units} units, {len(redundant)} of {len(proved)} redundant or blocked (UR and UB)")
        if len(sample) < min(args.sample, len(detected)) or len(redundant) < min(args.redundant, len(proved)):
            print("FAIL the fault sample is too small")
            return 1
        forced = sample + redundant
        if args.plant == -1:
            args.plant = next((fault["id"] for fault in sample if report[fault["id"]]["subclass"] == "DS"), -2)
        if args.plant is not None:
            if args.plant not in faults or report[args.plant]["class"] != "DT":
                print(f"FAIL planted fault {args.plant} is not a detected fault")
                return 1
            planted = faults[args.plant]
            if planted not in forced:
                forced.append(planted)
        for select, fault in enumerate(forced, 1):
            fault["select"] = select

        # The planted fault is presented as redundant and runs alone; the check must fail on it.
        if args.plant is not None:
            print(f"planted fault {args.plant} {planted['instance']}/{planted['pin']} stuck-at {planted['value']} "
                  f"({report[args.plant]['class']} {report[args.plant]['subclass']}) is presented as redundant")
            report[args.plant] = dict(report[args.plant], **{"class": "UD", "subclass": "UR"})
            sample, redundant = [], [planted]

    try:
        bench.faults = forced
        sizes = {"vectors": len(stream.words), "steps": len(stream.words), "controls": len(stream.records)}
        build_seconds = bench.build(sizes)
    except (StilError, ValueError, KeyError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"bench built in {build_seconds:.1f} s")

    if args.command == "patterns":
        status = patterns_command(args, stream, bench)
        print(f"pattern simulation {'passed' if status == 0 else 'FAILED'} in {time.time() - started:.1f} s")
        return status

    unused, problems = spare_check(bench, report, faults) if args.plant is None else ([], [])
    for problem in problems:
        print(f"FAIL spare {problem}")
    print(f"unused spares checked: {len(unused)}, problems {len(problems)}")
    failures = faults_command(args, stream, bench, report, sample, redundant)
    failures += len(problems)
    print(f"fault forcing {'passed' if failures == 0 else 'FAILED'} with {failures} failures in {time.time() - started:.1f} s")
    return 1 if failures else 0


def flip(args, stil, stream):
    if not args.out or not args.only:
        print("FAIL flip needs --out and --only with one pattern label")
        return 1
    names = stream.labels()
    if args.only[0] not in names or names.index(args.only[0]) + 1 >= len(names):
        print(f"FAIL no labelled call unloads {args.only[0]}")
        return 1
    unloading = names[names.index(args.only[0]) + 1]
    with open(args.stil) as handle:
        lines = handle.read().split("\n")
    current = None
    for number, line in enumerate(lines):
        match = re.match(r'^\s*"(?P<label>[^"]+)": Call ', line)
        if match:
            current = match.group("label")
            continue
        assignment = re.match(r'^\s*"(?P<signal>[^"]+)" = (?P<data>[01NX]+);$', line)
        if current == unloading and assignment and assignment.group("signal") in stream.scan_out:
            data = assignment.group("data")
            position = next((index for index, value in enumerate(data) if value in "01"), None)
            if position is None:
                continue
            flipped = data[:position] + ("1" if data[position] == "0" else "0") + data[position + 1:]
            lines[number] = line.replace(data, flipped)
            with open(args.out, "w") as handle:
                handle.write("\n".join(lines))
            print(f"flipped unload bit {position} of {assignment.group('signal')} for {args.only[0]}")
            return 0
    print("FAIL no expected bit to flip")
    return 1


if __name__ == "__main__":
    sys.exit(main())
