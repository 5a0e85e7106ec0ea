#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--rc-corner", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain"):
        commit += " dirty"
    spef = f"{args.design}_{args.rc_corner}.spef"

    lines = [
        f"design     {args.design}",
        f"commit     {commit}",
        f"run        {args.run}",
        f"rc corner  {args.rc_corner}: {spef} is the extraction that {', '.join(args.model)} were timed with",
        "",
        f"{'file':<34} {'bytes':>12}  sha256",
    ]
    for path in args.files:
        if not os.path.isfile(path):
            print(f"views_manifest: {path} is missing", file=sys.stderr)
            return 1
        lines.append(f"{os.path.basename(path):<34} {os.path.getsize(path):>12}  {checksum(path)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
