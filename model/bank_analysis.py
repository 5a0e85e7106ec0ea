import argparse
import collections
import glob
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rcb_model import RcbModel, accumulator_address

BANKS = 4
BUFFER_ENTRIES = 2
DISTANCES = [3, 5, 6, 7, 9, 10]
DATA_SYMBOLS = 12
PRB_PAIRS = 6
ESTIMATE_HOLD = 64
REGISTER_WAIT = 100


# BANK SIMULATION

# A beat is (bank, reads, writes), or None for a cycle without one. Without a capacity the buffers grow
# as needed. With one, a beat whose read would overfill its bank's buffer waits, as admission does.
def simulate(beats, distance, capacity=None):
    waiting = [0] * BANKS
    arrivals = {}
    most = 0
    cycle = 0
    offered = 0
    issued = 0
    index = 0
    while index < len(beats) or arrivals:
        arriving = arrivals.pop(cycle, ())
        read_bank = None
        if index < len(beats):
            beat = beats[index]
            if beat is None:
                index += 1
            else:
                bank, reads, writes = beat
                offered += 1
                if capacity is None or not reads or waiting[bank] + arriving.count(bank) <= capacity:
                    index += 1
                    issued += 1
                    if reads:
                        read_bank = bank
                    if writes:
                        arrivals.setdefault(cycle + distance, []).append(bank)

        for bank in range(BANKS):
            count = waiting[bank] + arriving.count(bank)
            if count and bank != read_bank:
                count -= 1
            waiting[bank] = count
        most = max(most, max(waiting))
        cycle += 1
    return most, issued, offered


# A beat is (address, reads, writes) here, or None. Each bank keeps the words of its waiting writes, oldest
# first. A read is matched against them in the cycle after it reaches the bank, as the bank-side registers
# do, so a drain in that cycle hands the oldest word over from the command register.
def forwarding(beats, distance=5, capacity=BUFFER_ENTRIES):
    waiting = [[] for _ in range(BANKS)]
    arrivals = {}
    hits = {}
    counts = collections.Counter()
    closest = None
    matching = None
    cycle = 0
    index = 0
    while index < len(beats) or arrivals or matching:
        arriving = arrivals.pop(cycle, [])
        read_bank = None
        if index < len(beats):
            beat = beats[index]
            if beat is None:
                index += 1
            else:
                address, reads, writes = beat
                bank = address % BANKS
                arriving_here = sum(1 for word in arriving if word % BANKS == bank)
                if reads and len(waiting[bank]) + arriving_here > capacity:
                    counts["bubbles"] += 1
                else:
                    index += 1
                    if reads or writes:
                        if address in hits:
                            gap = cycle - hits[address]
                            closest = gap if closest is None else min(closest, gap)
                        hits[address] = cycle
                    if reads:
                        read_bank = bank
                    if writes:
                        arrivals.setdefault(cycle + distance, []).append(address)

        drains = [bank != read_bank and bool(waiting[bank]) for bank in range(BANKS)]
        if matching is not None:
            bank, address = matching
            words = waiting[bank]
            if len(words) > 1 and words[1] == address:
                counts["entry 0" if drains[bank] else "entry 1"] += 1
            elif words and words[0] == address:
                counts["command" if drains[bank] else "entry 0"] += 1
        matching = (read_bank, beats[index - 1][0]) if read_bank is not None else None

        for bank in range(BANKS):
            joins = bank == read_bank or bool(waiting[bank])
            if drains[bank]:
                waiting[bank].pop(0)
            for word in arriving:
                if word % BANKS == bank and joins:
                    waiting[bank].append(word)
            counts["waiting"] = max(counts["waiting"], len(waiting[bank]))
        cycle += 1
    return counts, closest


def measure(traffic, distance):
    most, _, _ = simulate(traffic, distance)
    _, issued, offered = simulate(traffic, distance, BUFFER_ENTRIES)
    return most, 2 * issued / offered


# TRAFFIC

def pair_by_pair(residues):
    beats = []
    for ordinal in range(DATA_SYMBOLS):
        for pair in range(PRB_PAIRS):
            for residue in residues:
                beats.append(((residue + ordinal * PRB_PAIRS + pair) % BANKS, True, True))
    return beats


def prb_by_prb(residues, prbs):
    beats = []
    width = prbs * PRB_PAIRS
    for ordinal in range(DATA_SYMBOLS):
        for block in range(prbs):
            for residue in residues:
                for pair in range(block * PRB_PAIRS, (block + 1) * PRB_PAIRS):
                    beats.append(((residue + ordinal * width + pair) % BANKS, True, True))
    return beats


def worst(runs, distance):
    most = 0
    throughput = 2.0
    for traffic in runs:
        waiting, rate = measure(traffic, distance)
        most = max(most, waiting)
        throughput = min(throughput, rate)
    return most, throughput


def rotated_runs():
    for users in range(1, 17):
        for start in range(BANKS):
            yield pair_by_pair([(start + user) % BANKS for user in range(users)])


def equal_runs():
    for users in range(1, 17):
        for start in range(BANKS):
            yield pair_by_pair([start] * users)


def prb_runs():
    for users in range(1, 5):
        for prbs in (1, 2):
            for residues in itertools.product(range(BANKS), repeat=users):
                yield prb_by_prb(residues, prbs)


# CASE FILES

def case_traffic(path, addresses=False):
    model = None
    beats = []
    dmrs_in_symbol = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if len(fields) == 3 and fields[1] == "contexts":
                    model = RcbModel(int(fields[2]))
                continue
            if model is None:
                model = RcbModel()
            kind = fields[0]
            if kind in ("W", "R"):
                if kind == "W":
                    model.write(int(fields[1], 16), int(fields[2], 16))
                beats.extend([None] * REGISTER_WAIT)
            elif kind == "G":
                beats.extend([None] * int(fields[1], 16))
            elif kind == "B":
                address, reads, writes = data_access(model, int(fields[1], 16))
                beats.append((address if addresses else address % BANKS, reads, writes))
                dmrs_in_symbol |= bool(int(fields[1], 16) >> 21 & 1)
                if fields[3] == "1":
                    if dmrs_in_symbol:
                        beats.extend([None] * ESTIMATE_HOLD)
                    dmrs_in_symbol = False
    return beats


def data_access(model, tuser):
    context = tuser & 0x1F
    symbol = (tuser >> 5) & 0xF
    subcarrier = (tuser >> 9) & 0xFFF
    dmrs, first, last = (bool(tuser >> bit & 1) for bit in (21, 22, 23))
    if context >= model.contexts or not model.table[context].enable or dmrs:
        return (0, False, False)
    entry = model.table[context]
    pair = (subcarrier - entry.first_sc) >> 1
    if subcarrier < entry.first_sc or pair >= entry.width:
        return (0, False, False)
    return (accumulator_address(entry, symbol, pair), not first, not last)


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join("tests", "cases"))
    arguments = parser.parse_args()

    print("Largest number of writes waiting in one bank (unbounded buffers) and input rate in RE per cycle")
    print(f"with {BUFFER_ENTRIES}-entry buffers and admission, middle repetitions, {DATA_SYMBOLS} data symbols.")
    print("Pair by pair: 1 to 16 users of one PRB, every start residue. PRB by PRB: 1 to 4 users of 1 or 2 PRBs,")
    print("every combination of base residues.")
    print()
    print(f"{'':4s}{'pair by pair, rotated':>24s}{'pair by pair, equal':>24s}{'PRB by PRB':>24s}")
    print(f"{'D':4s}" + f"{'waiting':>12s}{'RE/cycle':>12s}" * 3)

    failed = False
    for distance in DISTANCES:
        rotated = worst(rotated_runs(), distance)
        equal = worst(equal_runs(), distance)
        prb = worst(prb_runs(), distance)
        print(f"{distance:<4d}" + "".join(f"{most:12d}{rate:12.3f}" for most, rate in (rotated, equal, prb)))
        if distance == 5 and (rotated[0] > 1 or prb[0] > 1):
            failed = True

    # 14 users of one PRB with equal residues, as the review's failing case
    most, rate = measure(pair_by_pair([0] * 14), 5)
    print()
    print(f"14 users of one PRB, equal residues, D = 5: {most} writes waiting, {rate:.3f} RE per cycle")

    paths = sorted(glob.glob(os.path.join(arguments.cases, "*.stim")))
    if paths:
        print()
        print("Case files at D = 5 (holds of 64 cycles after DMRS symbols, 100 idle cycles per register access)")
        print(f"{'case':14s}{'waiting':>10s}{'RE/cycle':>12s}")
        for path in paths:
            traffic = case_traffic(path)
            most, rate = measure(traffic, 5)
            name = os.path.splitext(os.path.basename(path))[0]
            print(f"{name:14s}{most:10d}{rate:12.3f}")

        print()
        print("Reads served from the write-back buffer at D = 5, by the register that holds the word, and the")
        print("closest two beats on one accumulator in issue cycles")
        print(f"{'case':14s}{'command':>10s}{'entry 0':>10s}{'entry 1':>10s}{'closest':>10s}")
        for path in paths:
            counts, closest = forwarding(case_traffic(path, addresses=True))
            name = os.path.splitext(os.path.basename(path))[0]
            print(f"{name:14s}" + "".join(f"{counts[kind]:10d}" for kind in ("command", "entry 0", "entry 1"))
                  + f"{closest if closest is not None else '-':>10}")

    if failed:
        print()
        print("FAIL: more than one write waits at D = 5 under the base-address rule")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
