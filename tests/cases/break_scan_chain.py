#!/usr/bin/env python3
import argparse
import re

import netlist as verilog
from scan_chains import Chains

PIN = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)")


def scan_input(design, instance):
    end = design.text.index(";", instance.name_span[1])
    match = PIN.search(design.text, instance.name_span[1], end)
    if not match:
        raise SystemExit(f"break_scan_chain: no SI connection on {instance.name}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    cells = verilog.read_liberty(arguments.liberty)
    design = verilog.Netlist(arguments.netlist)
    chains = Chains(design, cells)
    if arguments.chain >= chains.count:
        raise SystemExit(f"break_scan_chain: the netlist has {chains.count} chains")
    flops, _, broken = chains.chains[arguments.chain]
    if broken or len(flops) < 3:
        raise SystemExit(f"break_scan_chain: chain {arguments.chain} cannot be traced in the input netlist")

    # The flop after the middle one takes its SI from the middle flop's SI net, so the middle flop leaves the chain.
    skipped = flops[len(flops) // 2 - 1]
    moved = flops[len(flops) // 2]
    source = scan_input(design, skipped)
    target = scan_input(design, moved)
    with open(arguments.out, "w") as file:
        file.write(design.text[:target.start(1)] + source.group(1) + design.text[target.end(1):])
    print(f"break_scan_chain: chain {arguments.chain}, {moved.name}/SI moved to {source.group(1).strip()}, "
          f"so {skipped.name} leaves the chain")


if __name__ == "__main__":
    main()
