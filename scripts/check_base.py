#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

ROWS = {"final DEF": "def", "final netlist": "netlist", "GDS": "gds"}


def delivered_digests(note):
    """SHA-256 digests of the delivered base, from the release note's table."""
    digests = {}
    for line in open(note):
        match = re.match(r"^(final DEF|final netlist|GDS)\s+``([0-9a-f]{64})``\s*$", line)
        if match:
            digests[ROWS[match.group(1)]] = match.group(2)
    missing = sorted(set(ROWS.values()) - set(digests))
    if missing:
        sys.exit(f"ERROR {note} gives no digest for {', '.join(missing)}")
    return digests


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare a rebuilt base layout with its release note's digests")
    parser.add_argument("--note", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    expected = delivered_digests(args.note)
    failed = False
    for kind, path in (("def", args.def_file), ("netlist", args.netlist), ("gds", args.gds)):
        actual = file_digest(path)
        verdict = "match" if actual == expected[kind] else "MISMATCH"
        failed |= verdict != "match"
        print(f"{verdict:8} {kind:8} {path} {actual}")
        if verdict != "match":
            print(f"         expected {expected[kind]}")
    print("base check:", "FAILED, the ECO must not start" if failed else "the rebuilt base is the delivered one")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
