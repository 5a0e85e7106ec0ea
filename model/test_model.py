import cmath
import math
import os
import random
from fractions import Fraction

import pytest

import bank_analysis
import gen_cases
import rcb_model
from rcb_model import (ADDRESS_DROP_COUNT, ADDRESS_STATUS, RcbModel, SINE_TABLE, STATUS_DROPPED, STATUS_PILOT,
                       STATUS_RANGE, angle, cmul, make_tuser, pack_lanes, phasor, rnd, sat, wrap)

CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
DEGREE = 65536 / 360


def angle_error(measured, x_corr, y_corr):
    exact = math.atan2(y_corr, x_corr) / (2 * math.pi) * 65536
    return abs((measured - exact + 32768) % 65536 - 32768)


# NUMBER FORMATS

def test_rnd_on_negatives():
    assert rnd(-1, 1) == 0
    assert rnd(-2, 1) == -1
    assert rnd(-3, 1) == -1
    assert rnd(-4096, 13) == 0
    assert rnd(-4097, 13) == -1
    assert rnd(-12288, 13) == -1
    assert rnd(-12289, 13) == -2
    assert rnd(-5, 0) == -5
    generator = random.Random(1)
    for _ in range(2000):
        value = generator.randint(-2 ** 31, 2 ** 31)
        shift = generator.randint(1, 16)
        assert rnd(value, shift) == math.floor(Fraction(value, 2 ** shift) + Fraction(1, 2))


def test_sat_28():
    assert sat(2 ** 27, 28) == 2 ** 27 - 1
    assert sat(2 ** 27 - 1, 28) == 2 ** 27 - 1
    assert sat(-2 ** 27, 28) == -2 ** 27
    assert sat(-2 ** 27 - 1, 28) == -2 ** 27
    assert sat(12345, 28) == 12345


def test_wrap():
    assert wrap(2 ** 22, 23) == -2 ** 22
    assert wrap(-2 ** 22 - 1, 23) == 2 ** 22 - 1
    assert wrap(65535, 16) == -1


def test_cmul_full_scale():
    assert cmul(-32768, -32768, -32768, -32768) == (2 ** 18, 0)
    assert cmul(-32768, 0, 32767, 0) == (-131068, 0)
    assert cmul(100, -200, 32767, 0) == (400, -800)


# ANGLE

@pytest.mark.parametrize("magnitude", [1, 37, 5000, 2 ** 20, 2 ** 27 - 1])
def test_angle_matches_atan2(magnitude):
    for step in range(0, 360 * 8, 37):
        theta = math.radians(step / 8)
        x_corr = round(magnitude * math.cos(theta))
        y_corr = round(magnitude * math.sin(theta))
        if x_corr == 0 and y_corr == 0:
            continue
        assert angle_error(angle(x_corr, y_corr), x_corr, y_corr) <= 2, (x_corr, y_corr)


def test_angle_axes_and_corners():
    assert angle(0, 0) == 0
    assert angle(1, 0) == 0
    assert angle(0, 1) == 16384
    assert angle(-1, 0) == 32768
    assert angle(0, -1) == 49152
    assert angle(-2 ** 27, 0) == 32768
    assert abs(angle(2 ** 27 - 1, 2 ** 27 - 1) - 8192) <= 1
    generator = random.Random(2)
    for _ in range(3000):
        x_corr = generator.randint(-2 ** 27, 2 ** 27 - 1) >> generator.randint(0, 26)
        y_corr = generator.randint(-2 ** 27, 2 ** 27 - 1) >> generator.randint(0, 26)
        if x_corr or y_corr:
            assert angle_error(angle(x_corr, y_corr), x_corr, y_corr) <= 2, (x_corr, y_corr)


# PHASOR

def test_phasor_known_phases():
    assert phasor(0, 0, 0, 0) == (32767, 0)
    assert phasor(16384, 0, 0, 5) == (0, 32767)
    assert phasor(32768, 0, 0, 5) == (-32767, 0)
    assert phasor(49152, 0, 0, 5) == (0, -32767)
    assert phasor(8192, 0, 0, 5) == (23170, 23170)
    assert phasor(65535, 0, 0, 0) == (32767, 0)
    assert phasor(0, 100 * 128, 2, 5) == (SINE_TABLE[1024 - 19], SINE_TABLE[19])
    assert phasor(8, -65, 3, 4) == (32767, 0)
    assert phasor(8, -64, 3, 4) == (SINE_TABLE[1023], SINE_TABLE[1])


def test_phasor_follows_the_phase():
    generator = random.Random(3)
    for _ in range(2000):
        phase = generator.randrange(65536)
        delta = generator.randint(-2 ** 22, 2 ** 22 - 1)
        first_symbol = generator.randrange(14)
        symbol = generator.randrange(14)
        cos, sin = phasor(phase, delta, first_symbol, symbol)
        phi = phase + (delta * (symbol - first_symbol)) / 128
        error = (math.atan2(sin, cos) / (2 * math.pi) * 65536 - phi + 32768) % 65536 - 32768
        assert abs(error) <= 9
        assert abs(math.hypot(cos, sin) - 32767) < 2


# DRIFT LOOP

def single_pair_model(dmrs1, dmrs2, gain):
    model = RcbModel(32)
    model.write(0, 0 | (1 << 16))
    model.write(1, 0)
    model.write(2, dmrs1 | (dmrs2 << 4) | (gain << 8) | (1 << 31))
    return model


def rotated(radius, degrees):
    value = cmath.rect(radius, math.radians(degrees))
    return round(value.real), round(value.imag)


def send(model, symbol, value, first, last, dmrs):
    tuser = make_tuser(0, symbol, 0, dmrs, first, last)
    return model.beat(tuser, pack_lanes([value, value]), True)


def test_wrap_case():
    model = single_pair_model(0, 11, 1)

    send(model, 0, rotated(12000, 0), True, False, True)
    send(model, 11, rotated(12000, 178), True, False, True)
    tracked, drift_first = model.tracking[0]
    assert tracked == drift_first
    assert abs(drift_first / 128 / DEGREE - 178 / 11) < 0.01

    start = 30
    send(model, 0, rotated(12000, start), False, False, True)
    send(model, 11, rotated(12000, start + 182), False, False, True)
    tracked, drift_first = model.tracking[0]
    assert abs(tracked / 128 / DEGREE - 16.36) < 0.01
    assert abs(model.ramp[0].phase / DEGREE - start) < 0.02

    # symbol 13 of the second repetition lands within a few degrees of the first one's frame
    cos, sin = phasor(model.ramp[0].phase, model.ramp[0].delta, 0, 13)
    data = cmath.rect(1, math.radians(start + 182 / 11 * 13))
    result = data * complex(cos, -sin)
    frame = math.radians(178 / 11 * 13)
    assert abs(math.degrees(cmath.phase(result * cmath.exp(-1j * frame)))) < 3


def test_first_repetition_ignores_old_state():
    model = single_pair_model(0, 4, 0)
    model.tracking[0] = (12345, -23456)
    send(model, 0, rotated(8000, 0), True, False, True)
    send(model, 4, rotated(8000, 40), True, False, True)
    tracked, drift_first = model.tracking[0]
    assert tracked == drift_first
    assert abs(drift_first / 128 / DEGREE - 10) < 0.01


def test_correlation_saturates():
    model = RcbModel(32)
    model.write(0, 256 << 16)
    model.write(2, 0 | (5 << 4) | (1 << 31))
    corner = pack_lanes([(-32768, -32768), (-32768, -32768)])
    for symbol in (0, 5):
        for pair in range(256):
            model.beat(make_tuser(0, symbol, 2 * pair, True, True), corner, False)
    assert model.correlation[0] == [2 ** 27 - 1, 0]


# REGISTERS

def test_register_rules():
    model = RcbModel(20)
    assert model.read(0x800) == 20
    model.write(4 * 3 + 0, 0xFFFFFFFF)
    assert model.read(4 * 3 + 0) == 0x07FF03FF
    model.write(4 * 3 + 2, 0x80000051)
    model.write(4 * 3 + 1, 0x1234)
    assert model.read(4 * 3 + 1) == 0
    assert model.read(ADDRESS_STATUS) == 4
    model.write(4 * 3 + 2, 0x00000062)
    assert model.read(4 * 3 + 2) == 0x62
    model.write(4 * 25 + 0, 0xFFFFFFFF)
    assert model.read(4 * 25 + 0) == 0
    for _ in range(65540):
        model.beat(make_tuser(25, 1, 0), 0, False)
    assert model.read(ADDRESS_DROP_COUNT) == 65535
    assert model.read(ADDRESS_STATUS) == 5
    model.write(ADDRESS_STATUS, 1)
    assert model.read(ADDRESS_STATUS) == 4
    model.write(ADDRESS_DROP_COUNT, 0x1234)
    assert model.read(ADDRESS_DROP_COUNT) == 0


# PILOT CHECK

def test_pilot_error_is_dropped_and_counted_once():
    model = single_pair_model(0, 11, 1)
    send(model, 0, rotated(12000, 0), True, False, True)
    send(model, 11, rotated(12000, 40), True, False, True)
    state = model.tracking[0]
    send(model, 5, rotated(12000, 90), True, False, True)
    assert model.read(ADDRESS_STATUS) == STATUS_PILOT
    assert model.read(ADDRESS_DROP_COUNT) == 1
    assert model.tracking[0] == state
    assert not model.seen[0] and model.correlation[0] == [0, 0]

    # data beats are not checked
    assert len(send(model, 5, rotated(3000, 10), True, True, False)) == 1
    assert model.read(ADDRESS_DROP_COUNT) == 1

    model.write(ADDRESS_STATUS, 0xFFFFFFF7)
    assert model.read(ADDRESS_STATUS) == STATUS_PILOT
    model.write(ADDRESS_STATUS, STATUS_PILOT)
    assert model.read(ADDRESS_STATUS) == 0


def test_pilot_error_sets_only_the_older_bit():
    model = single_pair_model(0, 11, 1)
    model.write(4 * 1 + 2, 0x000000B0)
    model.beat(make_tuser(1, 5, 0, True), 0, True)
    assert model.read(ADDRESS_STATUS) == STATUS_DROPPED
    assert model.read(ADDRESS_DROP_COUNT) == 1

    model.write(ADDRESS_STATUS, 15)
    model.write(ADDRESS_DROP_COUNT, 0)
    model.beat(make_tuser(0, 5, 2, True), 0, True)
    assert model.read(ADDRESS_STATUS) == STATUS_RANGE
    assert model.read(ADDRESS_DROP_COUNT) == 1


@pytest.mark.parametrize("third", [4, 13])
def test_third_dmrs_symbol_leaves_the_drift_alone(third):
    plain = single_pair_model(0, 11, 1)
    checked = single_pair_model(0, 11, 1)
    for model in (plain, checked):
        send(model, 0, rotated(12000, 0), True, False, True)
        send(model, 11, rotated(12000, 150), True, False, True)
        send(model, 0, rotated(12000, 30), False, False, True)

    order = [(third, 100), (11, 190)] if third < 11 else [(11, 190), (third, 100)]
    for symbol, degrees in order:
        send(checked, symbol, rotated(12000, degrees), False, False, True)
    send(plain, 11, rotated(12000, 190), False, False, True)

    assert checked.tracking[0] == plain.tracking[0]
    assert vars(checked.ramp[0]) == vars(plain.ramp[0])
    assert checked.read(ADDRESS_STATUS) == STATUS_PILOT


def test_pilot_case_has_each_kind_of_error(monkeypatch):
    drops = []
    monkeypatch.setattr(RcbModel, "drop", lambda model, status_bit: drops.append(status_bit))
    contexts, commands, _, _ = gen_cases.parse_case(*case_paths("pilot"))
    model = RcbModel(contexts)
    kinds = set()
    for command in commands:
        if command[0] == "W":
            model.write(command[1], command[2])
        elif command[0] == "B":
            drops.clear()
            model.beat(*command[1:])
            tuser = command[1]
            entry = model.table[tuser & 0x1F]
            if tuser >> 21 & 1 and (tuser >> 5 & 0xF) not in (entry.dmrs1, entry.dmrs2):
                kinds.add((tuple(drops), bool(tuser >> 22 & 1)))
    assert kinds == {((STATUS_PILOT,), True), ((STATUS_PILOT,), False), ((STATUS_DROPPED,), False),
                     ((STATUS_RANGE,), False)}


# CASES

def test_first_repetition_is_the_frame():
    case = gen_cases.case_dr1_frame(32)
    first = {}
    for line in case.stim:
        fields = line.split()
        if fields[0] == "B" and int(fields[1], 16) >> 22 & 1:
            first[int(fields[1], 16)] = int(fields[2], 16)

    ratios = {}
    for tuser, tdata, _ in case.outputs:
        source = first[tuser | (1 << 22)]
        for lane in range(2):
            i = wrap(source >> (32 * lane), 16)
            q = wrap(source >> (32 * lane + 16), 16)
            total = complex(wrap(tdata >> (64 * lane), 32), wrap(tdata >> (64 * lane + 32), 32))
            ratios.setdefault(tuser, []).append(total / (2 * complex(i, q) * 32767 / 8192))
    for tuser, values in ratios.items():
        for ratio in values:
            assert abs(ratio - 1) < 0.05, hex(tuser)


def test_case_round_trip(tmp_path):
    case = gen_cases.case_wrap(24)
    case.save(tmp_path)
    with open(tmp_path / "wrap.stim") as handle:
        assert handle.readline().startswith("# generated by model/gen_cases.py")
    count = gen_cases.replay_case(tmp_path / "wrap.stim", tmp_path / "wrap.expect")
    assert count == len(case.outputs) > 0


def case_paths(name):
    return os.path.join(CASE_FOLDER, f"{name}.stim"), os.path.join(CASE_FOLDER, f"{name}.expect")


def test_saturation_case_clamps_both_ways(monkeypatch):
    clamped = set()
    calls = []

    # The model saturates I, then Q, of each correlated beat.
    def recording_sat(value, bits):
        result = sat(value, bits)
        if result != value:
            clamped.add(("IQ"[len(calls) % 2], "up" if value > result else "down"))
        calls.append(value)
        return result

    monkeypatch.setattr(rcb_model, "sat", recording_sat)
    gen_cases.replay_case(*case_paths("saturation"))
    assert clamped == {("I", "up"), ("I", "down"), ("Q", "up"), ("Q", "down")}


def test_distances_case_covers_every_distance_and_gain():
    contexts, commands, _, _ = gen_cases.parse_case(*case_paths("distances"))
    distances = set()
    gains = set()
    for command in commands:
        if command[0] == "W" and command[1] < 4 * contexts and command[1] % 4 == 2 and command[2] >> 31:
            distances.add((command[2] >> 4 & 0xF) - (command[2] & 0xF))
            gains.add(command[2] >> 8 & 7)
    assert distances == set(range(1, 14))
    assert gains == set(range(8))


def test_overlap_case_forwards_from_every_buffer_register():
    stim_path, _ = case_paths("overlap")
    counts, closest = bank_analysis.forwarding(bank_analysis.case_traffic(stim_path, addresses=True))
    assert counts["command"] > 0 and counts["entry 0"] > 0 and counts["entry 1"] > 0
    assert counts["bubbles"] == 0
    assert closest >= 6


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_stored_cases_are_current(name):
    stim_path = os.path.join(CASE_FOLDER, f"{name}.stim")
    expect_path = os.path.join(CASE_FOLDER, f"{name}.expect")
    contexts, _, _, _ = gen_cases.parse_case(stim_path, expect_path)
    gen_cases.replay_case(stim_path, expect_path)
    case = gen_cases.CASES[name](contexts)
    with open(stim_path) as handle:
        assert handle.read().splitlines() == case.stim
    with open(expect_path) as handle:
        assert handle.read().splitlines() == case.expect
