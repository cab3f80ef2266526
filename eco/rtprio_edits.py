#!/usr/bin/env python3
"""Writes the netlist edit of the real-time priority ECO for one database.

usage: eco/rtprio_edits.py NETLIST.v OUTPUT.tcl [LIBERTY...]

NETLIST.v is the database's own flat netlist. Registers are found by name. The few combinational nets that the edit
reads or cuts have no stable names. Each is found by its function over the registers that it depends on, as a truth
table where the registers are few and by random simulation where they are many.
"""

import gzip
import os
import random
import re
import sys
from collections import defaultdict

# liberty: output functions of the cells

def read_liberty(paths):
    functions = {}
    for path in paths:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                block = block[:block.find("timing")] if "timing" in block else block
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", block)
                if function and re.search(r"direction\s*:\s*output", block):
                    functions.setdefault(cell, {})[pin.group(1)] = function.group(1)
    return functions


def python_of(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+&|^]|\d", function)
    position = 0

    def atom():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return "(MASK^%s)" % atom()
        if token == "(":
            inner = expression()
            position += 1
            return "(%s)" % inner
        if token in ("0", "1"):
            return "MASK" if token == "1" else "0"
        return "v['%s']" % token

    def expression():
        nonlocal position
        text = atom()
        while position < len(tokens) and tokens[position] != ")":
            operator = tokens[position]
            if operator in "*&+|^":
                position += 1
                text += {"*": "&", "+": "|"}.get(operator, operator) + atom()
            else:
                text += "&" + atom()
        return text

    # & binds tighter than | in Python as in liberty; ^ sits between them in Python, and ASAP7 only writes it alone
    return expression()


# netlist

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    insts = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin] = net.strip().lstrip("\\")
        insts[name.lstrip("\\")] = (cell, connections)
    return insts


class Netlist:
    def __init__(self, path, functions):
        self.insts = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if pin in functions.get(cell, {}) or (self.is_register(name) and pin in ("QN", "Q")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name in self.insts:
            if self.is_register(name):
                self.registers[name.split("$")[0]] = name
        self.code = {}

    def is_register(self, name):
        return re.match(r"(S?DFF|SDF)", self.insts[name][0]) is not None

    def register(self, canonical):
        if canonical not in self.registers:
            sys.exit(f"rtprio_edits: no register {canonical} in the netlist")
        return self.registers[canonical]

    def pin_net(self, canonical, pin):
        return self.insts[self.register(canonical)][1][pin]

    # truth table of a net over the Q values of the given registers; None when it depends on anything else
    def table(self, net, leaves, memo, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = None
        driver = self.driver.get(net)
        if driver is None or depth > 12:
            return None
        inst, pin = driver
        cell, pins = self.insts[inst]
        if self.is_register(inst):
            key = inst.split("$")[0]
            if key not in leaves:
                return None
            value = leaves[key]
            memo[net] = value ^ MASK if pin == "QN" else value
            return memo[net]
        function = self.functions[cell][pin]
        values = {}
        for name in re.findall(r"[A-Za-z_]\w*", function):
            value = self.table(pins[name], leaves, memo, depth + 1)
            if value is None:
                return None
            values[name] = value
        if function.strip() in ("1", "0"):
            memo[net] = MASK if function.strip() == "1" else 0
            return memo[net]
        code = self.code.setdefault(function, compile(python_of(function), function, "eval"))
        memo[net] = eval(code, {"MASK": MASK}, {"v": values})
        return memo[net]

    # every net near the given registers whose function is that of the RTL signal, with its polarity
    def find(self, names, signal, depth=6):
        global MASK
        count = len(names)
        MASK = (1 << (1 << count)) - 1
        leaves = {}
        for index, name in enumerate(names):
            self.register(name)
            pattern = 0
            for row in range(1 << count):
                if row >> index & 1:
                    pattern |= 1 << row
            leaves[name] = pattern
        expected = 0
        for row in range(1 << count):
            if signal(*[row >> index & 1 for index in range(count)]):
                expected |= 1 << row
        frontier = [self.pin_net(name, "QN") for name in names]
        seen = set(frontier)
        memo = {}
        found = []
        for _ in range(depth):
            following = []
            for net in frontier:
                table = self.table(net, leaves, memo)
                if table == expected:
                    found.append((net, True))
                elif table == expected ^ MASK:
                    found.append((net, False))
                for net_out in self.driven_from(net):
                    if net_out not in seen:
                        seen.add(net_out)
                        following.append(net_out)
            frontier = following
        return found

    # nets that the combinational loads of a net drive
    def driven_from(self, net):
        for inst, pin in self.loads[net]:
            if self.is_register(inst):
                continue
            for out in self.functions.get(self.insts[inst][0], {}):
                net_out = self.insts[inst][1].get(out)
                if net_out:
                    yield net_out

    # a load on the scan path: a scan input, or a buffer that feeds scan inputs only
    def scan_only(self, inst, pin):
        if self.is_register(inst):
            return pin == "SI"
        cell, pins = self.insts[inst]
        if not cell.startswith("BUF"):
            return False
        return all(self.scan_only(load, load_pin) for load, load_pin in self.loads[pins["Y"]])

    def downstream(self, net, targets, limit=10):
        frontier, seen = [net], {net}
        for _ in range(limit):
            following = []
            for one in frontier:
                for inst, pin in self.loads[one]:
                    if self.is_register(inst):
                        continue
                    for out in self.functions.get(self.insts[inst][0], {}):
                        net_out = self.insts[inst][1].get(out)
                        if net_out in targets:
                            return True
                        if net_out and net_out not in seen:
                            seen.add(net_out)
                            following.append(net_out)
            frontier = following
        return False


MASK = 0


# random simulation: the Q of every register and every undriven net take random words, other nets follow their cells

class Simulation:
    def __init__(self, netlist, width=4096, seed=1):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.leaves = {}
        self.values = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(self.width)
        return self.leaves[key]

    def register(self, canonical):
        self.netlist.register(canonical)
        return self.leaf(canonical)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            value = self.leaf("net " + net)
        else:
            inst, pin = driver
            cell, pins = netlist.insts[inst]
            if netlist.is_register(inst):
                value = self.leaf(inst.split("$")[0])
                value = value ^ self.mask if pin == "QN" else value
            else:
                function = netlist.functions[cell][pin].strip()
                if function in ("0", "1"):
                    value = self.mask if function == "1" else 0
                else:
                    inputs = {name: self.value(pins[name]) for name in re.findall(r"[A-Za-z_]\w*", function)}
                    code = netlist.code.setdefault(function, compile(python_of(function), function, "eval"))
                    value = eval(code, {"MASK": self.mask}, {"v": inputs})
        self.values[net] = value
        return value

    # nets in the fan-out of the given nets whose words equal one of the targets, in either polarity
    def matches(self, starts, targets, depth):
        netlist = self.netlist
        frontier, seen = list(starts), set(starts)
        found = []
        for _ in range(depth):
            following = []
            for net in frontier:
                value = self.value(net)
                for key, target in targets.items():
                    if value == target:
                        found.append((key, net, True))
                    elif value == target ^ self.mask:
                        found.append((key, net, False))
                for net_out in netlist.driven_from(net):
                    if net_out not in seen:
                        seen.add(net_out)
                        following.append(net_out)
            frontier = following
        return found


# the edit

class Edit:
    def __init__(self, netlist):
        self.netlist = netlist
        self.lines = []
        self.cells = 0
        self.flops = 0
        self.made = set()

    def emit(self, line=""):
        self.lines.append(line)

    # make_net may give the net another name, so a new net is known by the object that it returns
    def net(self, name):
        if name not in self.made:
            self.made.add(name)
            self.emit(f"set {name} [make_net {name}]")
        return name

    def ref(self, net):
        return f"${net}" if net in self.made else f"{{{net}}}"

    def connect(self, net, pin):
        self.emit(f"connect_pin {self.ref(net)} {{{pin}}}")

    def disconnect(self, net, pin):
        self.emit(f"disconnect_pin {self.ref(net)} {{{pin}}}")

    def cell(self, name, master, pins, output):
        # connect_pin takes a pin that the cell lacks without a word, so every input is checked here
        inputs = {pin for function in self.netlist.functions[master].values()
                  for pin in re.findall(r"[A-Za-z_]\w*", function)}
        if set(pins) != inputs:
            sys.exit(f"rtprio_edits: {name} ({master}) has inputs {sorted(inputs)}, given {sorted(pins)}")
        self.emit(f"make_instance {{{name}}} {master}")
        self.net(output)
        for pin, net in pins.items():
            self.connect(net, f"{name}/{pin}")
        out_pin = "QN" if master.startswith("SDF") else "Y"
        self.connect(output, f"{name}/{out_pin}")
        self.cells += 1
        return output

    def flop(self, name, clock_of, d_net, qn_net, master="SDFHx1_ASAP7_75t_L"):
        # The database keeps the base's register names with escaped brackets, and extraction writes every name that
        # way, so a new register is made under the escaped name. Without it SPEF's reader found none of its pins.
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        self.emit(f"make_instance {{{escaped}}} {master}")
        self.net(qn_net)
        self.connect(self.netlist.pin_net(clock_of, "CLK"), f"{name}/CLK")
        self.connect(d_net, f"{name}/D")
        self.connect(qn_net, f"{name}/QN")
        self.cells += 1
        self.flops += 1
        return qn_net


class Signal:
    """A net in both polarities; the missing one is made by an inverter when first used."""

    def __init__(self, edit, name, positive=None, negative=None):
        self.edit, self.name, self.positive, self.negative = edit, name, positive, negative

    def p(self):
        if self.positive is None:
            self.positive = self.edit.cell(self.name + "_p", "INVx1_ASAP7_75t_L", {"A": self.negative},
                                           self.name + "_p_y")
        return self.positive

    def n(self):
        if self.negative is None:
            self.negative = self.edit.cell(self.name + "_n", "INVx1_ASAP7_75t_L", {"A": self.positive},
                                           self.name + "_n_y")
        return self.negative


def one(found, polarity):
    choices = [net for net, positive in found if positive == polarity]
    if not choices:
        return None
    return choices[0]


def main():
    netlist_path, output_path, *liberty = sys.argv[1:]
    if not liberty:
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
        for vt in ("LVT", "SLVT", "RVT"):
            liberty += [f"{kit}/asap7sc7p5t_{group}_{vt}_SS_nldm_211120.lib.gz" for group in ("AO", "OA", "SIMPLE")]
            liberty += [f"{kit}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
                        f"{kit}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"]
    functions = read_liberty(liberty)
    netlist = Netlist(netlist_path, functions)
    edit = Edit(netlist)
    L = "ASAP7_75t_L"
    reset_n = netlist.pin_net("ace_read.reset", "QN")
    notes = []

    def inverter(name, net):
        return edit.cell(name, f"INVx1_{L}", {"A": net}, name + "_y")

    def tap(names, signal, what, name):
        found = netlist.find(names, signal)
        positive, negative = one(found, True), one(found, False)
        if positive is None and negative is None:
            sys.exit(f"rtprio_edits: no net with the function of {what}")
        notes.append(f"# {what}: {positive or '-'} (true), {negative or '-'} (inverted)")
        return Signal(edit, name, positive, negative)

    # reset, true polarity
    reset = tap(["ace_read.reset"], lambda r: r, "reset", "rtprio_reset")

    # configuration: opcode 8 into the execute register, then the eight bits from the VMID field
    emit = edit.emit
    emit("# real-time bits")
    packet = [netlist.pin_net(f"invalidate.opcode[{k}]", "QN") for k in range(4)]
    valid_n = netlist.pin_net("invalidate.packet_valid", "QN")
    high = edit.cell("rtprio_opcode_high", f"NOR2x1_{L}", {"A": valid_n, "B": packet[3]}, "rtprio_opcode_high_y")
    decode = edit.cell("rtprio_decode", f"AND5x1_{L}", {"A": high, "B": packet[2], "C": packet[1], "D": packet[0],
                                                          "E": reset_n}, "rtprio_decode_y")
    exec_n = edit.flop("invalidate.exec_real_time$_SDFF_PP0_", "invalidate.exec_global", decode,
                       "rtprio_exec_real_time_qn")
    exec_p = inverter("rtprio_exec", exec_n)
    real_time_n = []
    real_time = []
    for k in range(8):
        name = f"invalidate.real_time[{k}]$_SDFFE_PP0P_"
        real_time_n.append(edit.net(f"rtprio_real_time_{k}_qn"))
        vmid_n = netlist.pin_net(f"bank[0].tlb_bank.fill_compare.inv_vmid[{k}]", "QN")
        d = edit.cell(f"rtprio_real_time_{k}_d", f"AOI221x1_{L}",
                      {"A1": exec_p, "A2": vmid_n, "B1": exec_n, "B2": real_time_n[k], "C": reset.p()},
                      f"rtprio_real_time_{k}_d_y")
        edit.flop(name, "invalidate.walk_cache_enable", d, real_time_n[k], f"SDFHx4_{L}")

        # The bit crosses about 300 um from the invalidate engine to the banks, from a buffer that the flow places
        # beside the register to an inverter among the loads. An inverter in the middle of its loads came to rest
        # between the engine and the banks, and its loads followed it.
        near = edit.cell(f"rtprio_real_time_{k}_near", f"BUFx12f_{L}", {"A": real_time_n[k]},
                         f"rtprio_real_time_{k}_near_y")
        real_time.append(edit.cell(f"rtprio_real_time_{k}", f"INVx4_{L}", {"A": near}, f"rtprio_real_time_{k}_y"))

    # the real-time bit inverted again at the banks, for cuts of the inverted request
    local_n = {}

    def real_time_local_n(p):
        if p not in local_n:
            local_n[p] = inverter(f"rtprio_real_time_{p}_n", real_time[p])
        return local_n[p]

    # class select of each bank in both polarities, their drivers below
    selected_n = [edit.net(f"rtprio_class_{b}_n_y") for b in range(4)]
    selected = [edit.net(f"rtprio_class_{b}_y") for b in range(4)]
    selected_cut_n = [[edit.net(f"rtprio_class_{b}_cut_{half}_n_y") for half in range(2)] for b in range(4)]
    selected_late = [edit.net(f"rtprio_class_{b}_late_y") for b in range(4)]

    # The request of a port reaches the banks through its credit test (or the credit test with the head's valid
    # bit, where synthesis folded them together), which lies at the port. The cut moves from there along the
    # request to the last nets before it fans out into the banks' arbiters, so that the gate sits at the banks,
    # where the request arrives late and the class selects are near. Each net of the cut implies the credit test.
    simulation = Simulation(netlist)
    mask = simulation.mask

    def far_end(roots, test, limit=2):
        cut = list(roots)
        while True:
            following = []
            for net, _ in cut:
                outputs = []
                for inst, pin in netlist.loads[net]:
                    if netlist.is_register(inst):
                        outputs = None
                        break
                    outputs += [netlist.insts[inst][1][out] for out in netlist.functions[netlist.insts[inst][0]]]
                if not outputs:
                    return cut
                for out in outputs:
                    word = simulation.value(out)
                    if word and not word & ~test & mask:
                        following.append((out, True))
                    elif word != mask and not (word ^ mask) & ~test & mask:
                        following.append((out, False))
                    else:
                        return cut
            following = list(dict.fromkeys(following))
            if len(following) > limit:
                return cut
            cut = following

    emit()
    emit("# credit tests cut at the banks")
    cut_nets = {}
    head_bits = []
    at_bank = []
    for p in range(8):
        port = f"port[{p}].miss_port"
        credits = [f"{port}.credits[{k}]" for k in range(4)] + [f"{port}.response_taken"]
        head = [f"{port}.buffer_valid[0]", f"{port}.buffer_valid[1]", f"{port}.read_slot"]
        for kind, names, signal in (("credit", credits, lambda *c: any(c)),
                                    ("head", credits + head,
                                     lambda c0, c1, c2, c3, taken, v0, v1, s: (v1 if s else v0) and
                                     (c0 or c1 or c2 or c3 or taken))):
            found = netlist.find(names, signal)
            roots = [(net, positive) for net, positive in found
                     if not any(netlist.downstream(other, {net}) for other, _ in found if other != net)]
            if roots:
                break
        if not roots:
            sys.exit(f"rtprio_edits: no net with the function of port {p}'s credit test")
        test = simulation.register(f"{port}.response_taken")
        for k in range(4):
            test |= simulation.register(f"{port}.credits[{k}]")
        if kind == "head":
            slot = simulation.register(f"{port}.read_slot")
            valid = [simulation.register(f"{port}.buffer_valid[{k}]") for k in range(2)]
            test &= slot & valid[1] | (slot ^ mask) & valid[0]
        cut = far_end([(net, positive) for net, positive in roots], test)
        for net, positive in cut:
            cut_nets[net] = (p, positive)
        notes.append(f"# port {p} {kind} test at " + ", ".join(net for net, _ in roots) + ", cut at " +
                     ", ".join(f"{net} ({'true' if positive else 'inverted'})" for net, positive in cut))

        # The head's bank bits are decoded at the port and driven strongly. The read slot takes an inverter of its
        # own, since the netlist's true read slot is late behind its load.
        slot_n = netlist.pin_net(f"{port}.read_slot", "QN")
        slot = edit.cell(f"rtprio_slot_{p}", f"INVx2_{L}", {"A": slot_n}, f"rtprio_slot_{p}_y")
        head_n = []
        head = []
        for k in range(2):
            entry_n = [netlist.pin_net(f"{port}.buffer_entry{index}[{k}]", "QN") for index in range(2)]
            head_n.append(edit.cell(f"rtprio_head_{p}_{k}_n", f"AO22x2_{L}",
                                    {"A1": slot, "A2": entry_n[1], "B1": slot_n, "B2": entry_n[0]},
                                    f"rtprio_head_{p}_{k}_n_y"))
            head.append(edit.cell(f"rtprio_head_{p}_{k}", f"INVx3_{L}", {"A": head_n[k]}, f"rtprio_head_{p}_{k}_y"))
        head_bits.append((head_n, head))

        # head at each bank, as simulation words
        entry = [[simulation.register(f"{port}.buffer_entry{index}[{k}]") for k in range(2)] for index in range(2)]
        slot_word = simulation.register(f"{port}.read_slot")
        bits = [slot_word & entry[1][k] | (slot_word ^ mask) & entry[0][k] for k in range(2)]
        at_bank.append([(bits[0] if b & 1 else bits[0] ^ mask) & (bits[1] if b & 2 else bits[1] ^ mask)
                        for b in range(4)])

    # Each load of a cut net serves the arbiter of one bank or of the two banks of a pair ({0, 1} or {2, 3}), so a
    # single gate with the pair's two class selects cuts it, one level behind the selects. A load that serves more
    # banks passes the request on, and the cut moves to its output when that output is idle with the request idle.
    # The banks of a load are those at which toggling its input toggles its output.
    def output_word(inst, pin, value):
        cell, pins = netlist.insts[inst]
        function = next(iter(netlist.functions[cell].values()))
        inputs = {name: value if name == pin else simulation.value(pins[name])
                  for name in re.findall(r"[A-Za-z_]\w*", function)}
        code = netlist.code.setdefault(function, compile(python_of(function), function, "eval"))
        return eval(code, {"MASK": mask}, {"v": inputs})

    groups = defaultdict(list)
    frontier = [(net, p, positive, 0) for net, (p, positive) in cut_nets.items()]
    while frontier:
        net, p, positive, depth = frontier.pop(0)
        for inst, pin in netlist.loads[net]:
            if netlist.is_register(inst) or len(netlist.functions.get(netlist.insts[inst][0], {})) != 1:
                sys.exit(f"rtprio_edits: {inst} on port {p}'s request {net} is no single-output gate")
            toggled = output_word(inst, pin, 0) ^ output_word(inst, pin, mask)
            banks = {b for b in range(4) if toggled & at_bank[p][b]}
            pair = 0 if banks <= {0, 1} else 1 if banks <= {2, 3} else None
            if banks and pair is not None:
                groups[(net, pair)].append((inst, pin))
                continue
            idle = output_word(inst, pin, 0 if positive else mask)
            net_out = netlist.insts[inst][1][next(iter(netlist.functions[netlist.insts[inst][0]]))]
            if depth > 2 or idle not in (0, mask):
                sys.exit(f"rtprio_edits: {inst} on port {p}'s request {net} serves banks {sorted(banks)}")
            notes.append(f"# port {p} cut moved past {inst} to {net_out}")
            frontier.append((net_out, p, idle == 0, depth + 1))
            cut_nets[net_out] = (p, idle == 0)

    # The class select reads each request ahead of its cut. Every net behind a cut gate carries the eligible
    # request, and a select built from one of them would close a loop through the cut.
    behind = set()
    frontier = [netlist.insts[inst][1][next(iter(netlist.functions[netlist.insts[inst][0]]))]
                for loads in groups.values() for inst, _ in loads]
    behind.update(frontier)
    while frontier:
        following = []
        for net in frontier:
            for net_out in netlist.driven_from(net):
                if net_out not in behind:
                    behind.add(net_out)
                    following.append(net_out)
        frontier = following

    # each port's request, whole or in parts, found by random simulation of the head, credit and allowance
    # registers and the banks' hit registers
    hit = [0] * 8
    for b in range(4):
        valid = simulation.register(f"bank[{b}].tlb_bank.hit_valid")
        port_bits = [simulation.register(f"bank[{b}].tlb_bank.hit_port[{k}]") for k in range(3)]
        for p in range(8):
            match = valid
            for k in range(3):
                match &= port_bits[k] if p >> k & 1 else port_bits[k] ^ mask
            hit[p] |= match
    # A net that reaches the banks through a chain of buffers is read at the chain's end. Read at the port, the
    # select's loads hung a long branch on an x1 driver.
    def bank_end(net):
        while net not in cut_nets and len(netlist.loads[net]) == 1:
            inst, _ = netlist.loads[net][0]
            if netlist.is_register(inst) or not netlist.insts[inst][0].startswith("BUF"):
                break
            following = netlist.insts[inst][1]["Y"]
            if following in behind:
                break
            net = following
        return net

    # A base gate on the new logic's slowest paths that is x1 takes the x2 of its family in place, where the family
    # has one: the ECO flow keeps its origin and routes its nets again, and the size is no added cell. Of a request
    # read as parts, the head-and-credit gate is sized (port 7's AO221x1 took 86 to 99 ps at SS on eco-8's routing 2,
    # on the two slowest paths); the allowance arrives hundreds of ps earlier.
    sized = set()

    def size_up(net, why):
        inst, _ = netlist.driver[net]
        master = netlist.insts[inst][0]
        match = re.fullmatch(r"(\w+)x1_(ASAP7_75t_S?L)", master)
        if inst in sized or match is None:
            return
        larger = f"{match.group(1)}x2_{match.group(2)}"
        sized.add(inst)
        if larger not in netlist.functions:
            notes.append(f"# {inst}: {master} kept, {why}, has no x2")
            return
        emit(f"replace_cell [get_cells {{{inst}}}] {larger}")
        notes.append(f"# {inst}: {master} to {larger}, {why}")

    requests = []
    parts_first = {5, 7}
    for p in range(8):
        port = f"port[{p}].miss_port"
        slot = simulation.register(f"{port}.read_slot")
        valid = [simulation.register(f"{port}.buffer_valid[{k}]") for k in range(2)]
        head = (slot & valid[1]) | (slot ^ mask) & valid[0]
        credit = simulation.register(f"{port}.response_taken")
        for k in range(4):
            credit |= simulation.register(f"{port}.credits[{k}]")
        allowance = simulation.register(f"{port}.allowance[2]") ^ mask | hit[p]
        targets = {"request": head & credit & allowance, "head and credit": head & credit, "allowance": allowance,
                   "head": head, "credit": credit}
        starts = [netlist.pin_net(f"{port}.{name}", "QN")
                  for name in ["read_slot", "buffer_valid[0]", "buffer_valid[1]", "response_taken", "allowance[2]"] +
                  [f"credits[{k}]" for k in range(4)]]
        found = [(key, net, positive) for key, net, positive in simulation.matches(starts, targets, 8)
                 if net not in behind]
        # The whole requests of ports 5 and 7 come one gate after their parts and reached the select last (692 and
        # 684 ps at SS on eco-7's routing 5 and eco-8), so they are read as their parts. Port 7's request gate
        # drives 10 loads, and its parts are inverted, so it takes a gate of its own for the select.
        order = [["request"], ["head and credit", "allowance"], ["head", "credit", "allowance"]]
        if p in parts_first:
            order = order[1:] + order[:1]
        for keys in order:
            if all(any(key == name and positive for name, _, positive in found) for key in keys):
                break
        else:
            keys = None
        if p in parts_first and keys == ["request"]:
            keys = None
        if keys is None:
            # parts of one polarity only are joined by a request gate of their own, one level more
            for keys in (["head and credit", "allowance"], ["head", "credit", "allowance"]):
                if all(any(key == name for name, _, _ in found) for key in keys):
                    break
            else:
                sys.exit(f"rtprio_edits: port {p} has no net ahead of the cut for its request or its parts, found "
                         + (", ".join(sorted({key for key, _, _ in found})) or "none"))
            choices = [[(net, positive) for name, net, positive in found if name == key] for key in keys]
            negative = all(any(not positive for _, positive in choice) for choice in choices)
            parts = []
            for index, choice in enumerate(choices):
                net = next((net for net, positive in choice if positive != negative), None)
                if net is None:
                    net = inverter(f"rtprio_request_{p}_{index}", choice[0][0])
                elif keys[index] != "allowance":
                    size_up(net, f"the gate of port {p}'s request part {keys[index]}")
                parts.append(bank_end(net))
            master = {2: "NOR2x2", 3: "NOR3x1"}[len(parts)] if negative else {2: "AND2x2", 3: "AND3x1"}[len(parts)]
            request = edit.cell(f"rtprio_request_{p}", f"{master}_{L}", dict(zip("ABC", parts)),
                                f"rtprio_request_{p}_y")
            notes.append(f"# port {p} request ahead of the cut: gate of " +
                         ", ".join(f"{key} {net}" for key, net in zip(keys, parts)) +
                         (" (inverted)" if negative else ""))
            requests.append([request])
            continue
        parts = [next(net for name, net, positive in found if name == key and positive) for key in keys]
        if p in parts_first:
            for key, net in zip(keys, parts):
                if key != "allowance":
                    size_up(net, f"the gate of port {p}'s request part {key}")
        parts = [bank_end(net) for net in parts]
        notes.append(f"# port {p} request ahead of the cut: " +
                     ", ".join(f"{key} {net}" for key, net in zip(keys, parts)))
        if len(parts) == 3:
            parts = [edit.cell(f"rtprio_request_{p}", f"AND3x1_{L}", dict(zip("ABC", parts)),
                               f"rtprio_request_{p}_y")]
        requests.append(parts)

    # A request that starts at a register whose output is buffered for the request data mux waits behind those
    # buffers, so the gates of its cone take the register's output through a buffer of their own.
    emit()
    emit("# request cones off the data mux's buffers")
    for p in range(8):
        port = f"port[{p}].miss_port"
        cone = set()
        frontier = [net for net in requests[p] if net in netlist.driver]
        for _ in range(10):
            following = []
            for net in frontier:
                inst, out = netlist.driver.get(net, (None, None))
                if inst is None or netlist.is_register(inst) or inst in cone:
                    continue
                cone.add(inst)
                following += [net_in for pin, net_in in netlist.insts[inst][1].items() if pin != out]
            frontier = following
        for name in ["read_slot", "buffer_valid[0]", "buffer_valid[1]", "response_taken", "allowance[2]"] + \
                [f"credits[{k}]" for k in range(4)]:
            output = netlist.pin_net(f"{port}.{name}", "QN")
            pins = []
            frontier = [(output, 0)]
            while frontier:
                net, depth = frontier.pop()
                for inst, pin in netlist.loads[net]:
                    if netlist.insts[inst][0].startswith("BUF"):
                        frontier.append((netlist.insts[inst][1]["Y"], depth + 1))
                    elif depth and inst in cone:
                        pins.append((net, inst, pin))
            if not pins:
                continue
            label = re.sub(r"\W", "_", name).strip("_")
            driven = edit.cell(f"rtprio_request_drive_{p}_{label}", f"BUFx4f_{L}", {"A": output},
                               f"rtprio_request_drive_{p}_{label}_y")
            for net, inst, pin in pins:
                edit.disconnect(net, f"{inst}/{pin}")
                edit.connect(driven, f"{inst}/{pin}")
            notes.append(f"# port {p} {name}: " + ", ".join(f"{inst}/{pin}" for _, inst, pin in pins) +
                         " off its buffers")

    # Reset of each bank's new logic from the branch of the reset tree that reaches the bank's pointer, so that
    # the flow places the gates at the bank and not at the reset register.
    reset_word = simulation.register("ace_read.reset")
    local_reset_n = []
    for b in range(4):
        frontier = [netlist.pin_net(f"request_xbar.bank[{b}].priority_mask[1]", "D")]
        seen = set(frontier)
        found_reset_n = None
        for _ in range(4):
            following = []
            for net in frontier:
                if simulation.value(net) == reset_word ^ mask:
                    found_reset_n = found_reset_n or net
                driver = netlist.driver.get(net)
                if driver is None or netlist.is_register(driver[0]):
                    continue
                for pin, net_in in netlist.insts[driver[0]][1].items():
                    if pin != driver[1] and net_in not in seen:
                        seen.add(net_in)
                        following.append(net_in)
            frontier = following
        local_reset_n.append(found_reset_n or reset_n)
        notes.append(f"# bank {b} reset, inverted: {local_reset_n[b]}")
    # one inverter per bank, since a shared one drove 21 hold gates in three banks
    local_reset = [edit.cell(f"rtprio_reset_{b}", f"INVx2_{L}", {"A": local_reset_n[b]}, f"rtprio_reset_{b}_y")
                   for b in range(4)]

    # Class select: a real-time request with its head at the bank. The real-time bit and the head's bank are
    # registers, so they are joined ahead of the select, and each request enters the select's first gate. A whole
    # request takes the real-time bit with the head's bit 0 and bit 1 alone; parts take all three in one gate.
    emit()
    emit("# class select of each bank")
    early = {}

    def flags(p, b):
        head_n, head = head_bits[p]
        low = head[0] if b & 1 else head_n[0]
        high = head[1] if b & 2 else head_n[1]
        if len(requests[p]) == 1:
            if (p, b & 1) not in early:
                early[(p, b & 1)] = edit.cell(f"rtprio_real_time_{p}_bank{b & 1}", f"AND2x2_{L}",
                                              {"A": real_time[p], "B": low}, f"rtprio_real_time_{p}_bank{b & 1}_y")
            return requests[p] + [early[(p, b & 1)], high]
        if (p, b) not in early:
            early[(p, b)] = edit.cell(f"rtprio_real_time_{p}_at_{b}", f"AND3x2_{L}",
                                      {"A": real_time[p], "B": low, "C": high}, f"rtprio_real_time_{p}_at_{b}_y")
        return requests[p] + [early[(p, b)]]

    for b in range(4):
        terms = []
        for group, ports in enumerate(((0, 1, 2), (3, 4, 5), (6, 7))):
            pins = {}
            for side, p in zip("ABC", ports):
                for index, net in enumerate(flags(p, b)):
                    pins[f"{side}{index + 1}"] = net
            master = f"AO333x2_{L}" if len(ports) == 3 else f"AO33x2_{L}"
            terms.append(edit.cell(f"rtprio_class_{b}_{group}", master, pins, f"rtprio_class_{b}_{group}_y"))
        edit.cell(f"rtprio_class_{b}_n", f"NOR3x2_{L}", dict(zip("ABC", terms)), selected_n[b])
        # Each late load has a NOR3 of its own: the AO332 cuts (two, each for half of them), and through a strong
        # inverter the pointer muxes and the AO331 cuts. The best-effort pointers' inputs take the select behind the other NOR3.
        for half in range(2):
            edit.cell(f"rtprio_class_{b}_cut_{half}_n", f"NOR3x2_{L}", dict(zip("ABC", terms)),
                      selected_cut_n[b][half])
        fast_n = edit.cell(f"rtprio_class_{b}_fast_n", f"NOR3x2_{L}", dict(zip("ABC", terms)),
                           f"rtprio_class_{b}_fast_n_y")
        edit.cell(f"rtprio_class_{b}", f"INVx6_{L}", {"A": fast_n}, selected[b])
        edit.cell(f"rtprio_class_{b}_late", f"INVx2_{L}", {"A": selected_n[b]}, selected_late[b])

    # one cut gate per request net and pair of banks
    emit()
    emit("# cut gates")
    for index, ((net, pair), loads) in enumerate(sorted(groups.items())):
        p, positive = cut_nets[net]
        head_n, head = head_bits[p]
        low, high = 2 * pair, 2 * pair + 1
        name = f"rtprio_credit_cut_{p}_{index}"
        if positive:
            # request and (real-time, or no class select set at the head's bank)
            gate = edit.cell(name, f"AO332x2_{L}",
                             {"A1": net, "A2": head_n[0], "A3": selected_cut_n[low][index % 2], "B1": net,
                              "B2": head[0], "B3": selected_cut_n[high][index % 2], "C1": net, "C2": real_time[p]},
                             name + "_y")
        else:
            # no request, or best-effort with the class select set at the head's bank
            gate = edit.cell(name, f"AO331x2_{L}",
                             {"A1": real_time_local_n(p), "A2": head_n[0], "A3": selected[low],
                              "B1": real_time_local_n(p), "B2": head[0], "B3": selected[high], "C": net}, name + "_y")
        notes.append(f"# {name}: {net} at banks {low} and {high}, {len(loads)} loads")
        for inst, pin in loads:
            edit.disconnect(net, f"{inst}/{pin}")
            edit.connect(gate, f"{inst}/{pin}")

    # The last base gate ahead of a request register that the new logic reaches late and that drives a long wire:
    # bank 1's request_packet[44], whose OR3x1 drove 9.6 fF in 52.5 ps at SS on eco-8's routing 2 (about 20 ps on the
    # other bits), 4.6 ps short of setup after the swap stage.
    emit()
    emit("# base gates sized in place")
    for canonical in ["bank[1].tlb_bank.request_packet[44]"]:
        size_up(netlist.pin_net(canonical, "D"), f"the last gate ahead of {canonical}")

    # banks: the class pointer ahead of the arbiter, and the best-effort pointer
    emit()
    emit("# pointers")
    for b in range(4):
        for k in range(1, 8):
            canonical = f"request_xbar.bank[{b}].priority_mask[{k}]"
            flop = netlist.register(canonical)
            old_qn = netlist.pin_net(canonical, "QN")
            d_old = netlist.pin_net(canonical, "D")
            best_n = edit.net(f"rtprio_best_effort_{b}_{k}_qn")
            hold = edit.cell(f"rtprio_best_effort_{b}_{k}_hold", f"NOR2x1_{L}", {"A": local_reset[b], "B": best_n},
                             f"rtprio_best_effort_{b}_{k}_hold_y")
            d = edit.cell(f"rtprio_best_effort_{b}_{k}_d", f"AO22x1_{L}",
                          {"A1": selected_late[b], "A2": hold, "B1": selected_n[b], "B2": d_old},
                          f"rtprio_best_effort_{b}_{k}_d_y")
            edit.flop(f"request_xbar.bank[{b}].best_effort_mask[{k}]$_SDFFE_PP0P_", canonical, d, best_n)
            # the class pointer takes over every load of the old pointer's output but its scan path
            edit.disconnect(old_qn, f"{flop}/QN")
            last_n = edit.net(f"rtprio_real_time_pointer_{b}_{k}_qn")
            edit.connect(last_n, f"{flop}/QN")
            for inst, pin in netlist.loads[old_qn]:
                if netlist.scan_only(inst, pin):
                    edit.disconnect(old_qn, f"{inst}/{pin}")
                    edit.connect(last_n, f"{inst}/{pin}")
            name = f"rtprio_pointer_{b}_{k}"
            emit(f"make_instance {{{name}}} OA22x2_{L}")
            for pin, net in {"A1": selected_n[b], "A2": last_n, "B1": selected[b], "B2": best_n}.items():
                edit.connect(net, f"{name}/{pin}")
            edit.connect(old_qn, f"{name}/Y")
            edit.cells += 1

    with open(output_path, "w") as out:
        out.write(f"# Generated by eco/rtprio_edits.py from {os.path.basename(netlist_path)}. Nets found by function and clock\n")
        out.write(f"# nets are named as in that netlist, so the edit is generated again for another database.\n")
        out.write(f"# {edit.cells} cells, {edit.flops} of them flops.\n")
        out.write("\n".join(notes) + "\n\n")
        out.write("\n".join(edit.lines) + "\n")
    print(f"rtprio_edits: {edit.cells} cells, {edit.flops} flops, written to {output_path}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
