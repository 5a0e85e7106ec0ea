#!/usr/bin/env python3
import argparse
import re
import sys


class InputError(Exception):
    pass


def read_arrivals(path):
    """Corner and {(clock, pin): (transition, early, late)} of one file of the clock arrival script."""
    corner = None
    declared = None
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                match = re.match(r"# corner (\w+),", line)
                if match:
                    corner = match.group(1)
                match = re.match(r"# sinks (\d+)\s*$", line)
                if match:
                    declared = int(match.group(1))
                continue
            if declared is not None:
                raise InputError(f"{path}:{number}: a sink after the closing count")
            if len(words) != 5 or words[2] not in ("rise", "fall"):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                early, late = float(words[3]), float(words[4])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read the arrivals in '{line.strip()}'")
            key = (words[0], words[1])
            if key in sinks:
                raise InputError(f"{path}:{number}: {words[1]} of {words[0]} is listed twice")
            sinks[key] = (words[2], early, late)
    if corner is None:
        raise InputError(f"{path}: no corner line")
    # The count is written last, so a file without it was cut short.
    if declared is None:
        raise InputError(f"{path}: no closing sink count, the file is incomplete")
    if declared != len(sinks):
        raise InputError(f"{path}: {len(sinks)} sinks, the closing count says {declared}")
    return corner, sinks


def summary(sinks, clock):
    late = [value[2] for key, value in sinks.items() if key[0] == clock]
    if not late:
        return "no sinks"
    return (f"{len(late):6d} sinks, late arrival mean {sum(late) / len(late):8.3f}, "
            f"min {min(late):8.3f}, max {max(late):8.3f} ps")


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at every sink of two layouts, at one corner")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--threshold", type=float, default=0.1, help="smallest change listed, ps")
    args = parser.parse_args()

    try:
        corner, before = read_arrivals(args.before)
        after_corner, after = read_arrivals(args.after)
        if corner != after_corner:
            raise InputError(f"{args.before} is at the {corner} corner, {args.after} at the {after_corner} corner")
    except (InputError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    common = sorted(set(before) & set(after))
    if not common:
        print("ERROR the two files share no sink")
        return 2
    print(f"corner {corner}")
    print(f"before {args.before}")
    print(f"after  {args.after}")
    for clock in sorted({key[0] for key in before} | {key[0] for key in after}):
        print(f"  {clock:8} before {summary(before, clock)}")
        print(f"  {clock:8} after  {summary(after, clock)}")
    print()

    # CHANGES
    # A sink changes by the larger of its early and late moves, and a flipped transition always
    # counts as a change.
    changes = []
    for key in common:
        old = before[key]
        new = after[key]
        early = new[1] - old[1]
        late = new[2] - old[2]
        size = float("inf") if old[0] != new[0] else max(abs(early), abs(late))
        changes.append((size, key, early, late, old, new))
    changes.sort(key=lambda change: (-change[0], change[1]))
    largest = changes[0]
    listed = [change for change in changes if change[0] > args.threshold]
    print(f"sinks in both: {len(common)}")
    print(f"largest change: late {largest[3]:+.4f} ps, early {largest[2]:+.4f} ps at {largest[1][1]} ({largest[1][0]})")
    print(f"sinks changed by more than {args.threshold} ps: {len(listed)}")
    if listed:
        print(f"  {'clock':8} {'pin':60} {'late before':>11} {'late after':>10} {'late':>9} {'early':>9}")
    for size, (clock, pin), early, late, old, new in listed:
        flipped = f"  {old[0]} to {new[0]}" if old[0] != new[0] else ""
        print(f"  {clock:8} {pin:60} {old[2]:11.4f} {new[2]:10.4f} {late:+9.4f} {early:+9.4f}{flipped}")

    # SINKS ON ONE SIDE
    for side, sinks, other in (("before", before, after), ("after", after, before)):
        alone = sorted(set(sinks) - set(other))
        print(f"sinks only {side}: {len(alone)}")
        for clock, pin in alone:
            transition, early, late = sinks[(clock, pin)]
            print(f"  {clock:8} {pin:60} {transition} early {early:.4f} late {late:.4f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
