import math


# NUMBER FORMATS

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# TABLES

SINE_TABLE = [math.floor(32767 * math.sin(2 * math.pi * i / 4096) + 0.5) for i in range(1024)] + [32767]

CORDIC_TABLE = [math.floor(2 ** 18 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(16)]

# Integer form of floor(2^16 / dist + 1/2), exact for every distance.
RECIPROCAL_TABLE = [0] + [(2 * 65536 + dist) // (2 * dist) for dist in range(1, 14)]


# ARITHMETIC UNITS

def cmul(a, b, c, s):
    return rnd(a * c + b * s, 13), rnd(b * c - a * s, 13)


def angle(x_corr, y_corr):
    if x_corr == 0 and y_corr == 0:
        return 0

    # normalize
    t = ((x_corr ^ (x_corr >> 27)) | (y_corr ^ (y_corr >> 27))) & ((1 << 27) - 1)
    shift = 27 - t.bit_length()
    x0 = (x_corr << shift) >> 10
    y0 = (y_corr << shift) >> 10

    # half plane
    if x0 < 0:
        x, y, z = -x0, -y0, 1 << 17
    else:
        x, y, z = x0, y0, 0

    # vectoring
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_TABLE[i]
        x = wrap(x, 21)
        y = wrap(y, 21)
        z &= (1 << 18) - 1

    return ((z + 2) >> 2) & 0xFFFF


def phasor(phase, delta, first_symbol, symbol):
    n = symbol - first_symbol
    phi = wrap(phase + rnd(delta * n, 7), 16)
    k12 = ((phi + 8) >> 4) & 4095
    quadrant = k12 >> 10
    k = k12 & 1023
    sn = SINE_TABLE[k]
    cs = SINE_TABLE[1024 - k]
    if quadrant == 0:
        return cs, sn
    if quadrant == 1:
        return -sn, cs
    if quadrant == 2:
        return -cs, -sn
    return sn, -cs


# BEAT FIELDS

def split_lanes(tdata):
    lanes = []
    for lane in range(2):
        word = tdata >> (32 * lane)
        lanes.append((wrap(word & 0xFFFF, 16), wrap((word >> 16) & 0xFFFF, 16)))
    return lanes


def pack_lanes(lanes):
    tdata = 0
    for lane, (i, q) in enumerate(lanes):
        tdata |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * lane)
    return tdata


def make_tuser(context, symbol, subcarrier, dmrs=False, first=False, last=False):
    return (context | (symbol << 5) | (subcarrier << 9)
            | (int(dmrs) << 21) | (int(first) << 22) | (int(last) << 23))


def pack_output(sums):
    tdata = 0
    for lane, (i, q) in enumerate(sums):
        tdata |= ((i & 0xFFFFFFFF) | ((q & 0xFFFFFFFF) << 32)) << (64 * lane)
    return tdata


def accumulator_address(entry, symbol, pair):
    ordinal = symbol - int(symbol > entry.dmrs1) - int(symbol > entry.dmrs2)
    return (entry.acc_base + ordinal * entry.width + pair) % 1024


# REGISTER MAP

ADDRESS_INFO = 0x800
ADDRESS_STATUS = 0x801
ADDRESS_DROP_COUNT = 0x802

STATUS_DROPPED = 1
STATUS_RANGE = 2
STATUS_CONFIG = 4
STATUS_PILOT = 8


class UndefinedState(RuntimeError):
    pass


class ContextEntry:
    def __init__(self):
        self.acc_base = 0
        self.width = 0
        self.ref_base = 0
        self.first_sc = 0
        self.dmrs1 = 0
        self.dmrs2 = 0
        self.gain = 0
        self.enable = False

    def read(self, word):
        if word == 0:
            return self.acc_base | (self.width << 16)
        if word == 1:
            return self.ref_base | (self.first_sc << 16)
        if word == 2:
            return self.dmrs1 | (self.dmrs2 << 4) | (self.gain << 8) | (int(self.enable) << 31)
        return 0

    def write(self, word, data):
        if word == 0:
            self.acc_base = data & 0x3FF
            self.width = (data >> 16) & 0x7FF
        elif word == 1:
            self.ref_base = data & 0xFF
            self.first_sc = (data >> 16) & 0xFFF
        elif word == 2:
            self.dmrs1 = data & 0xF
            self.dmrs2 = (data >> 4) & 0xF
            self.gain = (data >> 8) & 0x7
            self.enable = bool(data >> 31 & 1)


class Ramp:
    def __init__(self, phase, delta, first_symbol):
        self.phase = phase
        self.delta = delta
        self.first_symbol = first_symbol


class RcbModel:
    def __init__(self, contexts=32):
        if not 16 <= contexts <= 32:
            raise ValueError("CONTEXTS must be 16 to 32")
        self.contexts = contexts
        self.table = [ContextEntry() for _ in range(contexts)]
        self.status = 0
        self.drop_count = 0

        # Storage that has no reset holds None until written.
        self.reference = [None] * 256
        self.accumulator = [None] * 1024
        self.ramp = [None] * contexts
        self.tracking = [None] * contexts

        self.correlation = [[0, 0] for _ in range(contexts)]
        self.seen = [False] * contexts
        self.seen_first = [False] * contexts
        self.seen_dmrs1 = [False] * contexts

    # REGISTER PORT

    def read(self, address):
        address &= 0xFFF
        if address < 4 * self.contexts:
            return self.table[address >> 2].read(address & 3)
        if address == ADDRESS_INFO:
            return self.contexts
        if address == ADDRESS_STATUS:
            return self.status
        if address == ADDRESS_DROP_COUNT:
            return self.drop_count
        return 0

    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address < 4 * self.contexts:
            entry = self.table[address >> 2]
            word = address & 3

            # The reserved word ignores writes and leaves config alone, also while the context is enabled.
            if word == 3:
                return
            if entry.enable:
                if word == 2 and not data >> 31 & 1:
                    entry.write(word, data)
                else:
                    self.status |= STATUS_CONFIG
                return
            entry.write(word, data)
        elif address == ADDRESS_STATUS:
            self.status &= ~data & 15
        elif address == ADDRESS_DROP_COUNT:
            self.drop_count = 0

    def drop(self, status_bit):
        self.status |= status_bit
        self.drop_count = min(self.drop_count + 1, 65535)

    # INPUT STREAM

    def beat(self, tuser, tdata, tlast):
        context = tuser & 0x1F
        symbol = (tuser >> 5) & 0xF
        subcarrier = (tuser >> 9) & 0xFFF
        dmrs = bool(tuser >> 21 & 1)
        first = bool(tuser >> 22 & 1)
        last = bool(tuser >> 23 & 1)
        outputs = []

        # drop rules
        if context >= self.contexts or not self.table[context].enable:
            self.drop(STATUS_DROPPED)
        else:
            entry = self.table[context]

            # Both subcarriers are even in use. An odd difference would round down.
            pair = (subcarrier - entry.first_sc) >> 1
            if subcarrier < entry.first_sc or pair >= entry.width:
                self.drop(STATUS_RANGE)
            elif dmrs and symbol not in (entry.dmrs1, entry.dmrs2):
                self.drop(STATUS_PILOT)
            elif dmrs:
                self.dmrs_beat(context, entry, symbol, pair, tdata, first)
            else:
                output = self.data_beat(context, entry, symbol, subcarrier, pair, tdata, first, last)
                if output is not None:
                    outputs.append(output)

        if tlast:
            self.sweep()
        return outputs

    def dmrs_beat(self, context, entry, symbol, pair, tdata, first):
        word = (entry.ref_base + pair) % 256

        is_dmrs1 = symbol == entry.dmrs1
        self.seen[context] = True
        self.seen_first[context] = first
        self.seen_dmrs1[context] = is_dmrs1

        if first and is_dmrs1:
            self.reference[word] = tdata
            return

        reference = self.reference[word]
        if reference is None:
            raise UndefinedState(f"context {context} correlates against unwritten reference word {word}")
        products = [cmul(a, b, c, s) for (a, b), (c, s) in zip(split_lanes(tdata), split_lanes(reference))]
        total = self.correlation[context]
        total[0] = sat(total[0] + products[0][0] + products[1][0], 28)
        total[1] = sat(total[1] + products[0][1] + products[1][1], 28)

    def data_beat(self, context, entry, symbol, subcarrier, pair, tdata, first, last):
        address = accumulator_address(entry, symbol, pair)

        # A first repetition is the reference frame, so it is derotated by phase 0 whatever its ramp entry holds.
        if first:
            cos, sin = phasor(0, 0, 0, symbol)
        else:
            ramp = self.ramp[context]
            if ramp is None:
                raise UndefinedState(f"context {context} has a data beat before its ramp entry is written")
            cos, sin = phasor(ramp.phase, ramp.delta, ramp.first_symbol, symbol)
        products = [cmul(a, b, cos, sin) for a, b in split_lanes(tdata)]

        if first and last:
            sums = products
        else:
            if first:
                stored = [(0, 0), (0, 0)]
            else:
                stored = self.accumulator[address]
                if stored is None:
                    raise UndefinedState(f"context {context} reads unwritten accumulator {address}")
            sums = [(wrap(i + pi, 32), wrap(q + pq, 32)) for (i, q), (pi, pq) in zip(stored, products)]
            if not last:
                self.accumulator[address] = sums
                return None

        tuser = context | (symbol << 5) | (subcarrier << 9)
        return tuser, pack_output(sums), int(pair == entry.width - 1)

    # ESTIMATOR

    def sweep(self):
        for context in range(self.contexts):
            if not self.seen[context]:
                continue
            entry = self.table[context]
            x_corr, y_corr = self.correlation[context]
            first = self.seen_first[context]
            is_dmrs1 = self.seen_dmrs1[context]
            self.correlation[context] = [0, 0]
            self.seen[context] = False
            self.seen_first[context] = False
            self.seen_dmrs1[context] = False

            measured = wrap(angle(x_corr, y_corr), 16)
            distance = entry.dmrs2 - entry.dmrs1

            if first and is_dmrs1:
                self.ramp[context] = Ramp(0, 0, entry.dmrs1)
                continue

            if not 1 <= distance <= 13:
                raise ValueError(f"context {context} has dmrs2 {entry.dmrs2} not above dmrs1 {entry.dmrs1}")
            reciprocal = RECIPROCAL_TABLE[distance]

            if first:
                drift = wrap(rnd(wrap(measured << 7, 23) * reciprocal, 16), 23)
                self.tracking[context] = (drift, drift)
                continue

            if self.tracking[context] is None:
                raise UndefinedState(f"context {context} reads tracking state that no first repetition wrote")
            tracked, drift_first = self.tracking[context]

            if is_dmrs1:
                self.ramp[context] = Ramp(wrap(measured, 16) & 0xFFFF, wrap(tracked - drift_first, 23), entry.dmrs1)
                continue

            ramp = self.ramp[context]
            if ramp is None:
                raise UndefinedState(f"context {context} updates its drift before its ramp entry is written")
            error = wrap(((measured - ramp.phase) << 7) - tracked * distance, 23)
            step = wrap(rnd(error * reciprocal, 16), 23)
            tracked = wrap(tracked + rnd(step, entry.gain), 23)
            self.tracking[context] = (tracked, drift_first)
            ramp.delta = wrap(tracked - drift_first, 23)
