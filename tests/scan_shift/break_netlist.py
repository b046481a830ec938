#!/usr/bin/env python3
"""Write a copy of the routed netlist with one scan link broken, for the scan shift self-test."""

import argparse
import os
import re
import sys
import tomllib

# chain_include is imported from beside this script, and no cache is left in the work tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_include import read_chains  # noqa: E402

PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
INVERTED_NET = "scan_mutation_inverted"


def net_text(net):
    # An escaped identifier ends at white space, so it needs one before the closing parenthesis.
    return net + " " if net.startswith("\\") else net


class Netlist:
    def __init__(self, text):
        self.text = text

    def instance_span(self, name):
        pattern = re.compile(r"^\s*\S+\s+" + re.escape("\\" + name) + r"\s+\(", re.MULTILINE)
        matches = list(pattern.finditer(self.text))
        if len(matches) != 1:
            sys.exit(f"instance {name}: found {len(matches)} times in the netlist")
        start = matches[0].start()
        end = self.text.index(");", start) + 2
        return start, end

    def pins(self, name):
        start, end = self.instance_span(name)
        return {pin: net for pin, net in PIN.findall(self.text[start:end])}

    def pin(self, name, pin):
        pins = self.pins(name)
        if pin not in pins:
            sys.exit(f"instance {name}: no pin {pin}")
        return pins[pin]

    def output(self, name):
        pins = self.pins(name)
        for pin in ("Q", "Q_N"):
            if pin in pins:
                return pins[pin]
        sys.exit(f"instance {name}: no Q or Q_N pin")

    def connect(self, name, pin, net):
        start, end = self.instance_span(name)
        block = self.text[start:end]
        edited, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda _: f".{pin}({net_text(net)})", block)
        if count != 1:
            sys.exit(f"instance {name}: pin {pin} found {count} times")
        self.text = self.text[:start] + edited + self.text[end:]

    def add_inverter(self, source):
        # The new net is declared ahead of every other net, so no tool meets it before its declaration.
        first_wire = re.search(r"^\s*wire\s", self.text, re.MULTILINE)
        if not first_wire:
            sys.exit("no wire declaration in the netlist")
        self.text = self.text[:first_wire.start()] + f" wire {INVERTED_NET};\n" + self.text[first_wire.start():]
        cell = (f" sky130_fd_sc_hd__inv_1 scan_mutation_inverter (.A({net_text(source)}),\n"
                f"    .Y({INVERTED_NET}));\n")
        end = self.text.rindex("endmodule")
        self.text = self.text[:end] + cell + self.text[end:]


def apply(netlist, chains, mutation):
    kind = mutation["kind"]
    chain = chains[mutation["chain"]]
    place = mutation["place"]
    if not 0 < place < len(chain) - 2:
        sys.exit(f"{mutation['name']}: place {place} outside chain {mutation['chain']}")
    flop = chain[place]

    # Flop at the place takes what the flop before it takes, so that one drops out of the chain.
    if kind == "skip":
        netlist.connect(flop, "SCD", netlist.pin(chain[place - 1], "SCD"))

    # Flop at the place takes the scan input of the flop at the same place in another chain.
    elif kind == "cross":
        other = chains[mutation["from_chain"]]
        netlist.connect(flop, "SCD", netlist.pin(other[place], "SCD"))

    # Flop at the place takes its scan input through an inverter.
    elif kind == "invert":
        netlist.add_inverter(netlist.pin(flop, "SCD"))
        netlist.connect(flop, "SCD", INVERTED_NET)

    # Flops at the place and the next one change order, which keeps the chain length.
    elif kind == "swap":
        first, second, third = chain[place], chain[place + 1], chain[place + 2]
        first_input = netlist.pin(first, "SCD")
        first_output = netlist.output(first)
        second_output = netlist.output(second)
        netlist.connect(second, "SCD", first_input)
        netlist.connect(first, "SCD", second_output)
        netlist.connect(third, "SCD", first_output)

    else:
        sys.exit(f"{mutation['name']}: unknown kind {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("recipe", help="mutations.toml")
    parser.add_argument("--list", action="store_true", help="print each mutation's name and expected chain")
    parser.add_argument("--chains", help="scan_chains.txt of the netlist")
    parser.add_argument("--netlist", help="routed netlist")
    parser.add_argument("--name", help="mutation to apply")
    parser.add_argument("--output", help="broken netlist to write")
    args = parser.parse_args()

    with open(args.recipe, "rb") as recipe:
        mutations = tomllib.load(recipe)["mutation"]
    if args.list:
        for mutation in mutations:
            print(mutation["name"], mutation["expect"])
        return

    chosen = [mutation for mutation in mutations if mutation["name"] == args.name]
    if len(chosen) != 1:
        sys.exit(f"{args.recipe}: no single mutation named {args.name}")
    chains = read_chains(args.chains)
    with open(args.netlist) as source:
        netlist = Netlist(source.read())
    apply(netlist, chains, chosen[0])
    with open(args.output, "w") as broken:
        broken.write(netlist.text)


if __name__ == "__main__":
    main()
