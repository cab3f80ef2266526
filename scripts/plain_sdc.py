#!/usr/bin/env python3
# The hand-off SDC of one mode: the mode's constraints as signed off, with the sign-off tool's port-budget procedures
# resolved into a reference pin by name and every variable written out, so that any SDC reader can take it.
import argparse
import re
import sys

COMMANDS = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_timing_derate",
            "set_driving_cell", "set_load", "set_input_delay", "set_output_delay"}
HELD_OPEN = """\
# OpenSTA disables a clock gate's unconditional CLK to GCLK arc while the condition of its falling-only arc
# (ENA + !ENA*SE) is 1, so with SE held at 1 no rising edge would reach the registers behind the gate. These pins are
# held at 1 by the case analysis above, and are set to don't care to keep the rising edge. The gates stay open."""
PROPAGATED = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*"
                        r"(set_propagated_clock \[all_clocks\])\s*\}$")
HELPER = re.compile(r"^source \S*/signoff/sdc\.tcl$")
ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
VARIABLE = re.compile(r"^set (\w+) (\[get_ports \{[^{}$]*\}\])$")


def commands(text):
    # whole Tcl commands with the comments and blank lines between them
    pending = ""
    for line in text.splitlines():
        if not pending and (line.startswith("#") or not line.strip()):
            yield line
            continue
        pending = f"{pending}\n{line}" if pending else line
        if pending.count("{") == pending.count("}") and pending.count("[") == pending.count("]"):
            yield pending
            pending = ""
    if pending:
        raise SystemExit(f"plain_sdc: unbalanced command at the end: {pending!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reference", required=True, help="the register clock pin that the budgets count from")
    parser.add_argument("--note", default="", help="a comment line on how the reference pin was chosen")
    parser.add_argument("--held-open", help="clock gate pins held at 1 that keep the clock edge as don't care, one a line")
    arguments = parser.parse_args()
    held = open(arguments.held_open).read().split() if arguments.held_open else []
    for pin in [arguments.reference] + held:
        if re.search(r"[{}\s]", pin):
            raise SystemExit(f"plain_sdc: pin {pin!r} cannot stand in braces")

    variables = {}
    cases = None
    lines = [f"# {arguments.source} as signed off, with its port budgets against a reference pin; written by "
             "scripts/plain_sdc.py", "# times in ps and capacitances in fF, the units of the ASAP7 libraries", ""]
    for command in commands(open(arguments.source).read()):
        if command.startswith("#") or not command.strip():
            lines.append(command)
            continue
        flat = " ".join(command.split())
        if match := PROPAGATED.match(flat):
            lines.append(match.group(1))
            continue
        if HELPER.match(flat):
            continue
        if match := ARRIVAL.match(flat):
            if match.group(2) != arguments.clock:
                raise SystemExit(f"plain_sdc: at_mean_arrival of {match.group(2)}, not of {arguments.clock}")
            variables[match.group(1)] = f"-clock {arguments.clock} -reference_pin [get_pins {{{arguments.reference}}}]"
            if arguments.note:
                lines.append(f"# {arguments.note}")
            continue
        if match := VARIABLE.match(flat):
            variables[match.group(1)] = match.group(2)
            continue
        for name, value in variables.items():
            flat = flat.replace(f"{{*}}${name}", value)
            flat = re.sub(rf"\${name}\b", lambda _: value, flat)
        word = flat.split()[0]
        # the pin's own name may hold a $, which braces keep literal
        rest = flat.replace(f"{{{arguments.reference}}}", "")
        if word not in COMMANDS or "$" in rest or "{*}" in rest:
            raise SystemExit(f"plain_sdc: {arguments.source}: no plain SDC for {command!r}")
        lines.append(flat)
        if word == "set_case_analysis":
            cases = len(lines)

    if held:
        if cases is None:
            raise SystemExit(f"plain_sdc: {arguments.source}: clock gate pins held at 1 without case analysis")
        pins = "\n".join(f"  {pin}" for pin in held)
        lines[cases:cases] = ["", HELD_OPEN, f"set_logic_dc [get_pins {{\n{pins}\n}}]"]

    if not any(line.startswith(("set_input_delay", "set_output_delay")) and "-reference_pin" in line for line in lines):
        raise SystemExit(f"plain_sdc: {arguments.source}: no port budget against the reference pin")
    with open(arguments.target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"plain_sdc: {arguments.target} with {len(variables)} names written out, budgets from {arguments.reference}, "
          f"{len(held)} clock gate pins as don't care")
    return 0


if __name__ == "__main__":
    sys.exit(main())
