#!/usr/bin/env python3
"""Check that a rebuild of a frozen release gives the same final DEF and netlist as its release run."""
import argparse
import hashlib
import re
import shutil
import sys
import tempfile
from pathlib import Path

# A line that carries a date or a time of day, which a rebuild may change
DATE_LINE = re.compile(r"\b\d{4}-\d{2}-\d{2}\b|\b\d{2}:\d{2}:\d{2}\b|^\s*DATE\b")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if DATE_LINE.search(line.decode("utf-8", "replace")):
                continue
            hasher.update(line)
    return hasher.hexdigest()


def read_expected(path):
    expected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            raise SystemExit(f"release hashes: cannot read line {number} of {path}")
        expected[fields[1]] = fields[0]
    if not expected:
        raise SystemExit(f"release hashes: {path} lists no file")
    return expected


def check(expected, root):
    failures = 0
    for name, value in expected.items():
        path = Path(root) / name
        if not path.is_file():
            print(f"release hashes: {name} is missing")
            failures += 1
            continue
        found = digest(path)
        verdict = "same" if found == value else "DIFFERENT"
        print(f"release hashes: {name} {found[:16]} (release run {value[:16]}) {verdict}")
        if found != value:
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", required=True, help="file of 'sha256 path' lines from the release run")
    parser.add_argument("--root", default=".", help="folder that the listed paths start from")
    parser.add_argument("--self-test", action="store_true",
                        help="change one line of a copy of each file and see the check fail on it")
    args = parser.parse_args()

    expected = read_expected(args.expect)
    if not args.self_test:
        failures = check(expected, args.root)
        print("release hashes: PASS" if failures == 0 else f"release hashes: FAIL ({failures} files differ)")
        sys.exit(1 if failures else 0)

    caught = 0
    for name in expected:
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / name
            copy.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(Path(args.root) / name, copy)
            lines = copy.read_text().splitlines(keepends=True)
            middle = len(lines) // 2
            lines[middle] = lines[middle].replace(" ", "  ", 1) if " " in lines[middle] else lines[middle] + " "
            copy.write_text("".join(lines))
            if check({name: expected[name]}, scratch) == 1:
                caught += 1
            else:
                print(f"release hashes self-test: a changed copy of {name} passed")
    if caught == len(expected):
        print("release hashes self-test: PASS")
        sys.exit(0)
    print("release hashes self-test: FAIL")
    sys.exit(1)


if __name__ == "__main__":
    main()
