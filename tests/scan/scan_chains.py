#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

import netlist as verilog

CLOCK_GATE = "ICGx1_ASAP7_75t_L"


# how a cell passes the shifted bit: per output pin, the input it follows and whether it inverts

def shift_paths(cell):
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output" and pin in cell.functions]

    if cell.state and cell.next_state and "SI" in inputs and "SE" in inputs:
        others = [pin for pin in inputs if pin not in ("SI", "SE", "CLK")]
        paths = {}
        for output in outputs:
            inversion = set()
            for scan_bit in (0, 1):
                for levels in itertools.product((0, 1), repeat=len(others)):
                    values = dict(zip(others, levels), SI=scan_bit, SE=1)
                    state = verilog.evaluate(cell.next_state, values)
                    shown = verilog.evaluate(cell.functions[output], {cell.state[0]: state, cell.state[1]: 1 - state})
                    inversion.add(shown ^ scan_bit)
            if len(inversion) == 1:
                paths[output] = ("flop", "SI", inversion.pop())
        return paths

    if cell.state is None and len(inputs) == 1 and len(outputs) == 1:
        output = outputs[0]
        shown = [verilog.evaluate(cell.functions[output], {inputs[0]: level}) for level in (0, 1)]
        if shown == [0, 1]:
            return {output: ("buffer", inputs[0], 0)}
        if shown == [1, 0]:
            return {output: ("buffer", inputs[0], 1)}
    return {}


class Chains:
    """Chains traced back from each scan_out bit through scan flops, buffers and inverters."""

    def __init__(self, design, cells):
        self.paths = {name: shift_paths(cell) for name, cell in cells.items()}
        self.scan_flops = {instance.name for instance in design.instances.values()
                           if any(kind == "flop" for kind, _, _ in self.paths.get(instance.master, {}).values())}
        self.count = 0
        if "scan_in" in design.ports and "scan_out" in design.ports:
            self.count = len(design.port_bits("scan_out"))
            if len(design.port_bits("scan_in")) != self.count:
                self.count = 0

        drivers = {}
        for instance in design.instances.values():
            cell = cells.get(instance.master)
            for pin, bits in instance.pins.items():
                if cell is not None and cell.directions.get(pin) == "output":
                    for bit in bits:
                        drivers.setdefault(design.resolve(bit), []).append((instance, pin))
        for port, direction in design.ports.items():
            if direction == "input":
                for bit in design.port_bits(port):
                    drivers.setdefault(design.resolve(bit), []).append((None, bit))

        self.chains = []
        self.owner = {}
        for chain in range(self.count):
            self.chains.append(self._trace(design, drivers, chain))

    def _trace(self, design, drivers, chain):
        net = design.resolve(f"scan_out[{chain}]")
        flops = []
        inversions = 0
        visited = set()
        broken = None
        while True:
            sources = drivers.get(net, [])
            if len(sources) != 1:
                broken = f"net {net} has {len(sources)} drivers"
                break
            instance, pin = sources[0]
            if instance is None:
                if pin != f"scan_in[{chain}]":
                    broken = f"it starts at input {pin}"
                break
            if instance.name in visited:
                broken = f"it loops at {instance.name}"
                break
            visited.add(instance.name)
            path = self.paths.get(instance.master, {}).get(pin)
            if path is None:
                broken = f"net {net} is driven by {instance.master} {instance.name}/{pin}"
                break
            kind, source, inverts = path
            inversions += inverts
            if kind == "flop":
                if instance.name in self.owner:
                    broken = f"{instance.name} is also in chain {self.owner[instance.name]}"
                    break
                self.owner[instance.name] = chain
                flops.append(instance)
            if len(instance.pins.get(source, [])) != 1:
                broken = f"{instance.name}/{source} is open"
                break
            net = design.resolve(instance.pins[source][0])
        flops.reverse()
        return flops, inversions, broken


# Placement stitches the scan flops in bands of ceil(flops / chains), the last chain taking the rest, so the
# lengths follow from the netlist's own flop and chain counts.
def expected_lengths(flops, count):
    if count == 0:
        return []
    length = -(-flops // count)
    return [max(0, min(length, flops - chain * length)) for chain in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lengths", help="expected length of each chain, 'chain N LENGTH' a line, after an ECO")
    arguments = parser.parse_args()

    findings = []
    cells = verilog.read_liberty(arguments.liberty)
    design = verilog.Netlist(arguments.netlist)

    # An instance named like a net makes the netlist illegal Verilog, so the simulated copy renames it.
    renamed = design.write_renamed(os.path.join(arguments.out, "netlist.v"))
    if renamed:
        print(f"trace: {renamed} instances share their name with a net, renamed in the simulated copy")

    # models: the given files, the clock gate model under each gate's name, empty modules for cells without pins
    given = {}
    for path in arguments.models:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^module\s+(\w+)", text, flags=re.M):
            given[match.group(1)] = text
    gate = cells.get(CLOCK_GATE)
    extra = {}
    for instance in design.instances.values():
        master = instance.master
        if master in given or master in extra:
            continue
        cell = cells.get(master)
        if gate is not None and CLOCK_GATE in given and cell is not None and cell.directions == gate.directions:
            extra[master] = given[CLOCK_GATE].replace(CLOCK_GATE, master)
        elif not instance.pins:
            extra[master] = f"module {master};\nendmodule\n"
        else:
            extra[master] = ""
            findings.append(f"no model for {master} (instance {instance.name})")
    with open(os.path.join(arguments.out, "extra_cells.v"), "w") as file:
        file.write("// generated by tests/scan/scan_chains.py\n")
        for master in sorted(extra):
            file.write(extra[master])

    # chains against the lengths that the stitching gives
    chains = Chains(design, cells)
    if chains.count == 0:
        findings.append("scan_in and scan_out are missing or of different widths")
    expected = expected_lengths(len(chains.scan_flops), chains.count)
    # an ECO stitches its new flops next to registers of their clock leaf, so its own record gives the lengths
    if arguments.lengths:
        given = {}
        with open(arguments.lengths) as file:
            for line in file:
                words = line.split()
                if len(words) != 3 or words[0] != "chain":
                    findings.append(f"unread line in {arguments.lengths}: {line.strip()}")
                    continue
                given[int(words[1])] = int(words[2])
        if sorted(given) != list(range(chains.count)):
            findings.append(f"{arguments.lengths} does not give every chain from 0 to {chains.count - 1}")
        expected = [given.get(chain, 0) for chain in range(chains.count)]
    for chain, (flops, inversions, broken) in enumerate(chains.chains):
        if broken:
            findings.append(f"chain {chain} is broken {len(flops)} flops before scan_out: {broken}")
        elif len(flops) != expected[chain]:
            findings.append(f"chain {chain} has {len(flops)} flops, {expected[chain]} expected")
    outside = sorted(chains.scan_flops - set(chains.owner))
    if outside:
        findings.append(f"{len(outside)} scan flops in no chain, e.g. {outside[0]}")

    # chain report, and the table for the testbench
    with open(os.path.join(arguments.out, "chains.txt"), "w") as file:
        file.write(f"# netlist {arguments.netlist}, flops from scan_in to scan_out\n")
        for chain, (flops, inversions, broken) in enumerate(chains.chains):
            state = f"broken: {broken}" if broken else "traced"
            file.write(f"chain {chain} flops {len(flops)} expected {expected[chain]} inversions {inversions} {state}\n")
            for instance in flops:
                file.write(f"  {instance.name}\n")
    with open(os.path.join(arguments.out, "chains.dat"), "w") as file:
        for chain, (flops, inversions, broken) in enumerate(chains.chains):
            file.write(f"{chain} {expected[chain]} {len(flops)} {-1 if broken else inversions}\n")

    traced = sum(1 for _, _, broken in chains.chains if not broken)
    print(f"trace: {len(chains.scan_flops)} scan flops, {len(chains.owner)} of them in {traced} of {chains.count} "
          f"chains traced from scan_in to scan_out")
    for finding in findings:
        print(f"trace: {finding}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
