#!/usr/bin/env python3
"""Writes the netlist edit of the real-time priority ECO for one database.

usage: eco/rtprio_edits.py NETLIST.v OUTPUT.tcl [LIBERTY...]

NETLIST.v is the database's own flat netlist. Registers are found by name. The few combinational nets that the edit
reads or cuts have no stable names, so each is found by its function over the registers that it depends on.
"""

import gzip
import os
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
                for inst, pin in self.loads[net]:
                    if self.is_register(inst):
                        continue
                    for out in self.functions.get(self.insts[inst][0], {}):
                        net_out = self.insts[inst][1].get(out)
                        if net_out and net_out not in seen:
                            seen.add(net_out)
                            following.append(net_out)
            frontier = following
        return found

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

    def flop(self, name, clock_of, d_net, qn_net):
        self.emit(f"make_instance {{{name}}} SDFHx1_ASAP7_75t_L")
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

    def tap(names, signal, what, name, build=None):
        found = netlist.find(names, signal)
        positive, negative = one(found, True), one(found, False)
        if positive is None and negative is None and build is not None:
            notes.append(f"# {what}: built from its registers")
            return build()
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
    for k in range(8):
        name = f"invalidate.real_time[{k}]$_SDFFE_PP0P_"
        real_time_n.append(edit.net(f"rtprio_real_time_{k}_qn"))
        vmid_n = netlist.pin_net(f"bank[0].tlb_bank.fill_compare.inv_vmid[{k}]", "QN")
        d = edit.cell(f"rtprio_real_time_{k}_d", f"AOI221x1_{L}",
                      {"A1": exec_p, "A2": vmid_n, "B1": exec_n, "B2": real_time_n[k], "C": reset.p()},
                      f"rtprio_real_time_{k}_d_y")
        edit.flop(name, "invalidate.walk_cache_enable", d, real_time_n[k])

    # ports: a real-time request that can be granted, and the head's bank
    emit()
    emit("# requests of real-time ports")
    credit_cut = {}
    real_time_request = []
    bank_bits = []
    for p in range(8):
        port = f"port[{p}].miss_port"
        credits = [f"{port}.credits[{k}]" for k in range(4)] + [f"{port}.response_taken"]
        head = [f"{port}.buffer_valid[0]", f"{port}.buffer_valid[1]", f"{port}.read_slot"]
        # The cut is the credit test if synthesis left it as a net of its own, else the credit test with the head's
        # valid bit. Its loads move to a copy that is low for a best-effort port held back.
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
        credit_cut[p] = roots
        notes.append(f"# port {p} {kind} test, cut at: " + ", ".join(f"{net} ({'true' if pos else 'inverted'})"
                                                                  for net, pos in roots))
        cut_n = None
        for net, positive in found:
            if not positive and net == roots[0][0]:
                cut_n = net
        if cut_n is None:
            cut_n = inverter(f"rtprio_cut_{p}", roots[0][0]) if roots[0][1] else roots[0][0]
        # The read slot drives the request mux through a tree of buffers. The edit takes it at the register, so
        # that the head's bank bits reach the cut a gate or two after the flop.
        slot_n = netlist.pin_net(f"{port}.read_slot", "QN")
        slot = Signal(edit, f"rtprio_slot_{p}", negative=slot_n)
        if kind == "credit":
            head_invalid = edit.cell(f"rtprio_head_invalid_{p}", f"AO22x1_{L}",
                                     {"A1": slot.p(), "A2": netlist.pin_net(f"{port}.buffer_valid[1]", "QN"),
                                      "B1": slot_n,
                                      "B2": netlist.pin_net(f"{port}.buffer_valid[0]", "QN")},
                                     f"rtprio_head_invalid_{p}_y")
            blocked = edit.cell(f"rtprio_blocked_{p}", f"NOR3x1_{L}",
                                {"A": head_invalid, "B": cut_n, "C": real_time_n[p]}, f"rtprio_blocked_{p}_y")
        else:
            blocked = edit.cell(f"rtprio_blocked_{p}", f"NOR2x1_{L}", {"A": cut_n, "B": real_time_n[p]},
                                f"rtprio_blocked_{p}_y")
        hits = []
        for b in range(4):
            hits += [f"bank[{b}].tlb_bank.hit_valid"] + [f"bank[{b}].tlb_bank.hit_port[{k}]" for k in range(3)]
        # the hit write of the port, else the select of each bank's hit
        def selects(p=p):
            terms = []
            for b in range(4):
                names = [f"bank[{b}].tlb_bank.hit_valid"] + [f"bank[{b}].tlb_bank.hit_port[{k}]" for k in range(3)]
                terms.append(tap(names, lambda v, h0, h1, h2: v and h0 + 2 * h1 + 4 * h2 == p,
                                 f"port {p} hit from bank {b}", f"rtprio_hit_{p}_{b}"))
            if sum(term.negative is not None for term in terms) > 2:
                none = edit.cell(f"rtprio_hit_write_{p}_n", f"AND4x1_{L}",
                                 dict(zip("ABCD", [term.n() for term in terms])), f"rtprio_hit_write_{p}_n_y")
                return Signal(edit, f"rtprio_hit_write_{p}", negative=none)
            some = edit.cell(f"rtprio_hit_write_{p}", f"OR4x1_{L}", dict(zip("ABCD", [term.p() for term in terms])),
                             f"rtprio_hit_write_{p}_y")
            return Signal(edit, f"rtprio_hit_write_{p}", positive=some)
        hit_write = tap(hits, lambda *h: any(h[4 * b] and h[4 * b + 1] + 2 * h[4 * b + 2] + 4 * h[4 * b + 3] == p
                                                for b in range(4)), f"port {p} hit write", f"rtprio_hit_write_{p}",
                           selects)
        real_time_request.append(edit.cell(f"rtprio_request_{p}", f"OA21x2_{L}",
                                           {"A1": netlist.pin_net(f"{port}.allowance[2]", "QN"), "A2": hit_write.p(),
                                            "B": blocked}, f"rtprio_request_{p}_y"))
        bits = []
        for k in range(2):
            entries = {f"A1": slot.p(), "A2": netlist.pin_net(f"{port}.buffer_entry1[{k}]", "QN"), "B1": slot_n,
                       "B2": netlist.pin_net(f"{port}.buffer_entry0[{k}]", "QN")}
            bank_n = edit.cell(f"rtprio_bank_{p}_{k}_n", f"AO22x1_{L}", entries, f"rtprio_bank_{p}_{k}_n_y")
            bank = edit.cell(f"rtprio_bank_{p}_{k}_p", f"AOI22x1_{L}", entries, f"rtprio_bank_{p}_{k}_p_y")
            bits.append(Signal(edit, f"rtprio_bank_{p}_{k}", bank, bank_n))
        bank_bits.append(bits)

    # banks: the class select, registered
    emit()
    emit("# class select of each bank")
    waiting = []
    waiting_n = []
    for b in range(4):
        terms = []
        for group, ports in enumerate(((0, 1, 2), (3, 4, 5), (6, 7))):
            pins = {}
            for side, p in zip("ABC", ports):
                high_bit = bank_bits[p][1].p() if b & 2 else bank_bits[p][1].n()
                low_bit = bank_bits[p][0].p() if b & 1 else bank_bits[p][0].n()
                pins.update({f"{side}1": real_time_request[p], f"{side}2": high_bit, f"{side}3": low_bit})
            master = f"AO333x1_{L}" if len(ports) == 3 else f"AO33x2_{L}"
            terms.append(edit.cell(f"rtprio_waiting_{b}_{group}", master, pins, f"rtprio_waiting_{b}_{group}_y"))
        d = edit.cell(f"rtprio_waiting_{b}", f"OA31x2_{L}",
                      {"A1": terms[0], "A2": terms[1], "A3": terms[2], "B1": reset_n}, f"rtprio_waiting_{b}_y")
        flag_n = edit.net(f"rtprio_waited_{b}_qn")
        edit.flop(f"request_xbar.bank[{b}].real_time_waited$_SDFF_PP0_", f"request_xbar.bank[{b}].priority_mask[1]",
                  d, flag_n)
        waiting_n.append(flag_n)
        waiting.append(inverter(f"rtprio_waited_{b}", flag_n))

    # ports: best-effort requests held back at a bank where a real-time request waits
    emit()
    emit("# best-effort requests held back")
    for p in range(8):
        high, high_n = bank_bits[p][1].p(), bank_bits[p][1].n()
        low, low_n = bank_bits[p][0].p(), bank_bits[p][0].n()
        lower = edit.cell(f"rtprio_hold_{p}_lower", f"AO33x2_{L}",
                          {"A1": waiting[0], "A2": high_n, "A3": low_n, "B1": waiting[1], "B2": high_n, "B3": low},
                          f"rtprio_hold_{p}_lower_y")
        upper = edit.cell(f"rtprio_hold_{p}_upper", f"AO33x2_{L}",
                          {"A1": waiting[2], "A2": high, "A3": low_n, "B1": waiting[3], "B2": high, "B3": low},
                          f"rtprio_hold_{p}_upper_y")
        for index, (net, positive) in enumerate(credit_cut[p]):
            # every load of the credit test moves to its held-back copy
            loads = list(netlist.loads[net])
            if positive:
                hold_n = edit.cell(f"rtprio_hold_{p}_{index}_n", f"AOI22x1_{L}",
                                   {"A1": real_time_n[p], "A2": lower, "B1": real_time_n[p], "B2": upper},
                                   f"rtprio_hold_{p}_{index}_n_y")
                cut = edit.cell(f"rtprio_credit_cut_{p}_{index}", f"AND2x2_{L}", {"A": net, "B": hold_n},
                                f"rtprio_credit_cut_{p}_{index}_y")
            else:
                cut = edit.cell(f"rtprio_credit_cut_{p}_{index}", f"AO221x1_{L}",
                                {"A1": real_time_n[p], "A2": lower, "B1": real_time_n[p], "B2": upper, "C": net},
                                f"rtprio_credit_cut_{p}_{index}_y")
            for inst, pin in loads:
                edit.disconnect(net, f"{inst}/{pin}")
                edit.connect(cut, f"{inst}/{pin}")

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
            hold = edit.cell(f"rtprio_best_effort_{b}_{k}_hold", f"NOR2x1_{L}", {"A": reset.p(), "B": best_n},
                             f"rtprio_best_effort_{b}_{k}_hold_y")
            d = edit.cell(f"rtprio_best_effort_{b}_{k}_d", f"AO22x1_{L}",
                          {"A1": waiting[b], "A2": hold, "B1": waiting_n[b], "B2": d_old},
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
            for pin, net in {"A1": waiting_n[b], "A2": last_n, "B1": waiting[b], "B2": best_n}.items():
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
    main()
