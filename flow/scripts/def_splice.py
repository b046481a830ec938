#!/usr/bin/env python3
"""Put the routed wiring of the named nets into a DEF, whose every other line stays as it is.

Each named net must be in both files with the same connections. Its statement in the base DEF, which has no wiring,
is replaced by the routed one.
"""
import argparse
import re


def net_statements(path):
    """Yield (name, text) for every statement of the NETS section, and (None, text) for every other line."""
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                yield None, line
                if re.match(r"^NETS\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                if statement.strip():
                    raise SystemExit(f"def splice: {path} has an unfinished net statement")
                inside = False
                yield None, line
                continue
            statement += line
            if statement.rstrip().endswith(";"):
                words = statement.split()
                if words[0] != "-":
                    raise SystemExit(f"def splice: cannot read net statement {statement[:60]} in {path}")
                yield words[1], statement
                statement = ""


def connections(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    routed = {name: text for name, text in net_statements(args.routed) if name in names}
    missing = names - set(routed)
    if missing:
        raise SystemExit(f"def splice: {len(missing)} nets are not in {args.routed}, such as {sorted(missing)[0]}")

    replaced = 0
    with open(args.out, "w") as out:
        for name, text in net_statements(args.base):
            if name in names:
                if connections(text) != connections(routed[name]):
                    raise SystemExit(f"def splice: net {name} has other connections in the two files")
                if "ROUTED" in text:
                    raise SystemExit(f"def splice: net {name} still has wiring in {args.base}")
                text = routed[name]
                replaced += 1
            out.write(text)
    if replaced != len(names):
        raise SystemExit(f"def splice: {replaced} of {len(names)} nets found in {args.base}")
    print(f"def splice: {replaced} nets take their routed wiring")


if __name__ == "__main__":
    main()
