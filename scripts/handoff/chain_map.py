#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import trace_chains as scan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True, help="the flow's chain map of the partition")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    scan.read_modules([args.netlist])
    partition = scan.MODULES["llc_subbank"]
    mapped = scan.read_map(args.map)
    errors = []
    rows = []

    # TRACE
    # The partition has no lockup latch, so every element is a flop of one bit.
    for chain in range(scan.CHAINS):
        elements = scan.trace(partition, chain, errors)
        others = [instance for kind, instance, _ in elements if kind != "flop"]
        if others:
            errors.append("llc_subbank chain %d passes %s" % (chain, ", ".join(others)))
        flops = [(instance, parity) for kind, instance, parity in elements if kind == "flop"]
        scan.compare("llc_subbank chain %d" % chain, flops, mapped[chain], errors)
        rows.append(elements)
        print("llc_subbank chain %d: %d bits" % (chain, len(elements)))

    for error in errors:
        print("FAIL " + error)
    if errors:
        sys.exit("chain_map: %d errors" % len(errors))

    # OUTPUT
    # The columns and the closing line of each chain are those of the slice's map.
    with open(args.output, "w") as out:
        out.write("chain\tposition\tkind\tinstance\tinverted\tbits\n")
        for chain, elements in enumerate(rows):
            for position, (kind, instance, parity) in enumerate(elements):
                out.write("%d\t%d\t%s\t%s\t%d\t1\n" % (chain, position, kind, instance, parity))
            out.write("# chain %d: %d bits\n" % (chain, len(elements)))


if __name__ == "__main__":
    main()
