#!/usr/bin/env python3
import argparse
import re
import sys


def net_entries(lines):
    """Entries of the NETS section by net name, as (first line, last line) indices."""
    entries = {}
    inside = False
    start = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            break
        if not inside:
            continue
        if start is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                raise SystemExit(f"splice_routes: unexpected line {index + 1} in NETS: {line.strip()}")
            start = index
            name = match.group(1)
        if line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    if not inside:
        raise SystemExit("splice_routes: no NETS section")
    return entries


def pins(lines):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", " ".join(lines).split("+")[0]))


def supply_pins_last(lines):
    """PINS with the supply pins moved after the signal pins.

    A database read from the DEF holds its pins in file order, and release 1.3's database holds
    the supply pins last, since the power grid made them. Keeping that order keeps the abstract
    written from the ECO's database equal to release 1.3's.
    """
    start = next(index for index, line in enumerate(lines) if re.match(r"^PINS \d+ ;", line))
    end = lines.index("END PINS")
    entries = []
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            entries.append(entry)
            entry = []
    if entry:
        sys.exit("splice_routes: the PINS section ends inside an entry")
    supply = [entry for entry in entries if re.search(r"\+ USE (POWER|GROUND)", " ".join(entry))]
    signal = [entry for entry in entries if entry not in supply]
    return lines[:start + 1] + [line for entry in signal + supply for line in entry] + lines[end:]


def main():
    parser = argparse.ArgumentParser(description="Splice the wiring of routed nets into a DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed them")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [name for name in open(args.nets).read().split() if name]
    base = open(args.def_file).read().split("\n")
    routed = open(args.routed).read().split("\n")
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    # Held nets are listed in NETS too, for their pins, but only the changed nets may carry
    # regular wiring there.
    extra = sorted(name for name, (first, last) in routed_entries.items()
                   if name not in changed and any("ROUTED" in line for line in routed[first:last + 1]))
    if extra:
        sys.exit(f"splice_routes: the routing session wired nets that did not change: {' '.join(extra[:5])}")

    replacement = {}
    for name in changed:
        if name not in base_entries or name not in routed_entries:
            sys.exit(f"splice_routes: net {name} is missing from a DEF")
        first, last = base_entries[name]
        old = base[first:last + 1]
        if any("ROUTED" in line for line in old):
            sys.exit(f"splice_routes: net {name} is still routed in {args.def_file}")
        first, last = routed_entries[name]
        new = routed[first:last + 1]
        if pins(old) != pins(new):
            sys.exit(f"splice_routes: net {name} connects other pins in the two DEFs")
        replacement[base_entries[name][0]] = (base_entries[name][1], new)

    out = []
    index = 0
    while index < len(base):
        if index in replacement:
            last, new = replacement[index]
            out.extend(new)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    out = supply_pins_last(out)
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"splice_routes: {len(replacement)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
