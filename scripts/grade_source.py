#!/usr/bin/env python3
"""Sources of a speed grade: the patched copy of the sources with the grade's own RTL diffs applied.

The copy of the base sources is laid anew in --out. Each diff may touch files under rtl/ alone
and must name the failing class that it fixes on a 'Class:' line ahead of its first file. After
the diffs are applied, the copy's bench, cases, model and design description must equal the
reference (by default the base copy) byte for byte, so that the grade is judged by the base
grade's bench unchanged. Any refusal stops the step with exit status 1.
"""
import argparse
import filecmp
import hashlib
import os
import posixpath
import shutil
import subprocess
import sys

# Parts of the copy that the grade's diffs must leave as they are
HELD = ["tb", "tests/cases", "model", "design.json"]
CLASSES = {"cordic", "loop", "products", "bank", "ramp", "output", "stream", "checks", "clock", "other"}


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def patch_paths(path):
    """File names and the class that a unified diff names, with one leading component removed."""
    names = []
    grade_class = None
    seen_file = False
    with open(path, errors="replace") as patch:
        for number, line in enumerate(patch, 1):
            line = line.rstrip("\n")
            if line.startswith(("--- ", "+++ ")):
                seen_file = True
                name = line[4:].split("\t")[0].strip()
                if name == "/dev/null":
                    continue
                names.append((number, name))
            elif line.startswith("diff --git "):
                seen_file = True
                parts = line.split()
                names.extend((number, part) for part in parts[2:4])
            elif line.startswith(("rename from ", "rename to ", "copy from ", "copy to ")):
                names.append((number, "x/" + line.split(" ", 2)[2]))
            elif line.startswith("Binary files "):
                fail(f"{path}:{number}: binary diff")
            elif not seen_file and line.startswith("Class:"):
                grade_class = line.split(":", 1)[1].strip().split()[0] if line.split(":", 1)[1].strip() else ""
    return names, grade_class


def check_patch(path):
    names, grade_class = patch_paths(path)
    if not names:
        fail(f"{path}: names no file")
    if grade_class is None:
        fail(f"{path}: no 'Class:' line ahead of its first file")
    if grade_class not in CLASSES:
        fail(f"{path}: class '{grade_class}' is none of {', '.join(sorted(CLASSES))}")
    touched = set()
    for number, name in names:
        parts = name.split("/", 1)
        if len(parts) != 2 or name.startswith("/"):
            fail(f"{path}:{number}: {name} has no leading component to strip")
        inner = parts[1]
        normal = posixpath.normpath(inner)
        if normal != inner or normal.startswith("..") or "/../" in f"/{inner}/":
            fail(f"{path}:{number}: {name} is not a plain path")
        if not normal.startswith("rtl/"):
            fail(f"{path}:{number}: {normal} lies outside rtl/")
        touched.add(normal)
    return grade_class, sorted(touched)


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def compare(copy, reference, part):
    """Differences between two files or trees, as a list of relative names."""
    left = os.path.join(copy, part)
    right = os.path.join(reference, part)
    if os.path.isfile(right) or os.path.isfile(left):
        if not (os.path.isfile(left) and os.path.isfile(right)):
            return [part]
        return [] if filecmp.cmp(left, right, shallow=False) else [part]

    def files(root):
        found = set()
        for folder, _, names in os.walk(root):
            found.update(os.path.relpath(os.path.join(folder, name), root) for name in names)
        return found

    if not os.path.isdir(right):
        fail(f"reference {right} is missing")
    left_files, right_files = files(left), files(right)
    differ = sorted(left_files ^ right_files)
    for name in sorted(left_files & right_files):
        if not filecmp.cmp(os.path.join(left, name), os.path.join(right, name), shallow=False):
            differ.append(name)
    return [os.path.join(part, name) for name in differ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the patched copy of the sources (rtl/ with the patches in eco/)")
    parser.add_argument("--reference", help="copy whose held parts the grade's copy must equal (default: --base)")
    parser.add_argument("--out", required=True, help="folder for the grade's copy, laid anew")
    parser.add_argument("patches", nargs="*", help="the grade's RTL diffs, applied in this order")
    args = parser.parse_args()

    reference = args.reference or args.base
    for folder in (args.base, reference):
        if not os.path.isdir(os.path.join(folder, "rtl")):
            fail(f"{folder} holds no rtl/")

    checked = [(patch, *check_patch(patch)) for patch in args.patches]

    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(args.base, args.out, symlinks=False)
    for patch, grade_class, touched in checked:
        with open(patch) as diff:
            result = subprocess.run(["patch", "-p1", "-s", "--fuzz=0", "--no-backup-if-mismatch", "-d", args.out],
                                    stdin=diff, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply: {(result.stdout + result.stderr).strip()}")
        print(f"applied {patch} (class {grade_class}): {', '.join(touched)}")

    held_faults = []
    for part in HELD:
        held_faults.extend(compare(args.out, reference, part))
    if held_faults:
        for name in held_faults:
            print(f"ERROR {name} differs from the reference copy")
        fail(f"{len(held_faults)} held files differ")
    print(f"held parts equal to the reference copy byte for byte: {', '.join(HELD)}")

    changed = compare(args.out, args.base, "rtl")
    for name in changed:
        path = os.path.join(args.out, name)
        print(f"rtl changed: {name} {digest(path) if os.path.exists(path) else 'removed'}")
    print(f"grade source: {len(checked)} diffs, {len(changed)} RTL files changed")


if __name__ == "__main__":
    main()
