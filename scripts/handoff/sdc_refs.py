#!/usr/bin/env python3
"""Compare the port budgets of a hand-off SDC with those that sign-off timed.

Usage: sdc_refs.py HANDOFF.sdc SIGNOFF_EFFECTIVE.sdc

Every set_input_delay and set_output_delay of either file must appear in the other with the same port, clock, min or
max, delay and reference pin. Exit 1 on a difference, an empty file or a line that names a port but cannot be read.
"""

import re
import sys

BUDGET = re.compile(
    r"^set_(input|output)_delay\s+(?P<delay>[-0-9.eE]+)\s+-clock\s+\[get_clocks\s+\{(?P<clock>[^}]+)\}\]"
    r"(?P<options>(?:\s+-(?:min|max|add_delay|clock_fall|rise|fall))*)"
    r"(?:\s+-reference_pin\s+\[get_pins\s+\{(?P<pin>[^}]+)\}\])?"
    r"\s+\[get_ports\s+\{(?P<ports>[^}]+)\}\]\s*$")


def budgets(path):
    found = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = BUDGET.match(line)
            if not match:
                sys.exit(f"sdc_refs: {path}:{number}: cannot read '{line[:120]}'")
            options = match["options"].split()
            bound = "min" if "-min" in options else "max" if "-max" in options else "both"
            kind = "input" if line.startswith("set_input") else "output"
            for port in match["ports"].split():
                key = (kind, port, bound, match["clock"])
                found[key] = (round(float(match["delay"]), 4), match["pin"] or "")
    if not found:
        sys.exit(f"sdc_refs: {path} holds no port budget")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    handoff, signoff = (budgets(path) for path in sys.argv[1:])
    faults = []
    for key in sorted(set(handoff) | set(signoff)):
        mine, theirs = handoff.get(key), signoff.get(key)
        if mine != theirs:
            faults.append(f"{' '.join(key)}: hand-off {mine}, sign-off {theirs}")
    if faults:
        print(f"FAIL {sys.argv[1]}: {len(faults)} of {len(signoff)} budgets differ from {sys.argv[2]}")
        for fault in faults[:10]:
            print("  " + fault)
        sys.exit(1)
    pins = sorted({pin for _, pin in handoff.values() if pin})
    print(f"PASS {sys.argv[1]}: {len(handoff)} budgets equal sign-off's, reference pins {', '.join(pins) or 'none'}")


main()
