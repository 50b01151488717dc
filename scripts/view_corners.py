#!/usr/bin/env python3
"""Compare the delay arcs of the slow and fast timing models of the block.

Usage: view_corners.py SLOW.lib FAST.lib

A timing model written with several corners loaded can carry the slow corner's
clock-to-output and clock tree delays in the fast view, which hides hold misses
at the chip level. Each model is written in a session of its own, and this check
confirms the result: every delay arc (clock-to-output and clock tree path) must
stand in both models, and in the fast model each of its tables must lie below
the slow model's at both ends (smallest fast value under the smallest slow value,
largest under the largest).
Timing checks (setup, hold, pulse width) are not compared, since their sign and
order between corners carry no such rule.

Exit status 1 on any arc that breaks the rule, on arcs found in one model only,
on a model with no delay arc, and on any line of a timing group that is not
understood.
"""

import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path"}
TABLES = {"cell_rise", "cell_fall"}

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r'^\s*timing\(\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')
TABLE = re.compile(r'^\s*(\w+)\(\w*\)\s*\{')
VALUES = re.compile(r'^\s*values\((.*)$')


def numbers(text):
    return [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', text)]


def read_model(path):
    """Return {(pin, related pin, type, condition, occurrence, table): [values]} and the library name."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    arcs = {}
    seen = {}
    library = None
    pin = None
    i = 0
    while i < len(lines):
        line = lines[i]
        match = re.match(r'^library\s*\((\S+)\)', line)
        if match:
            library = match.group(1)
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line):
            # a timing group: attributes, then tables, then its closing brace
            attributes = {}
            tables = {}
            depth = 1
            i += 1
            while depth > 0:
                if i >= len(lines):
                    raise SystemExit(f"{path}: timing group of pin {pin} does not end")
                text = lines[i]
                table = TABLE.match(text)
                attribute = ATTRIBUTE.match(text)
                if table:
                    name = table.group(1)
                    depth += 1
                    i += 1
                    values = VALUES.match(lines[i])
                    if not values:
                        raise SystemExit(f"{path}:{i + 1}: table {name} of pin {pin} has no values line")
                    body = values.group(1)
                    while not body.rstrip().endswith(");"):
                        i += 1
                        body += lines[i]
                    tables[name] = numbers(body)
                elif attribute:
                    attributes[attribute.group(1)] = attribute.group(2).strip('"')
                elif text.strip() == "}":
                    depth -= 1
                else:
                    raise SystemExit(f"{path}:{i + 1}: line not understood: {text.strip()}")
                i += 1
            kind = attributes.get("timing_type", "combinational")
            if kind in DELAY_TYPES:
                if pin is None:
                    raise SystemExit(f"{path}: timing group outside a pin")
                condition = attributes.get("sdf_cond", attributes.get("when", ""))
                base = (pin, attributes.get("related_pin", ""), kind, condition)
                occurrence = seen.get(base, 0)
                seen[base] = occurrence + 1
                for name, values in tables.items():
                    if name in TABLES:
                        if not values:
                            raise SystemExit(f"{path}: empty {name} table in an arc of pin {pin}")
                        arcs[base + (occurrence, name)] = values
            continue
        i += 1
    if library is None:
        raise SystemExit(f"{path}: no library group")
    return library, arcs


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    slow_name, slow = read_model(sys.argv[1])
    fast_name, fast = read_model(sys.argv[2])
    faults = []
    if not slow or not fast:
        faults.append(f"no delay arc in {'the slow' if not slow else 'the fast'} model")
    for key in sorted(set(slow) - set(fast)):
        faults.append(f"arc {key} stands in the slow model only")
    for key in sorted(set(fast) - set(slow)):
        faults.append(f"arc {key} stands in the fast model only")
    ratios = []
    for key in sorted(set(slow) & set(fast)):
        ends = [(min(fast[key]), min(slow[key])), (max(fast[key]), max(slow[key]))]
        for fast_value, slow_value in ends:
            ratios.append(fast_value / slow_value if slow_value > 0 else float("inf"))
        if not all(fast_value < slow_value for fast_value, slow_value in ends):
            pin, related, kind, condition, occurrence, table = key
            faults.append(f"{pin} from {related} ({kind}{', early' if condition else ''}, {table}):"
                          f" fast {ends[0][0]:g} to {ends[1][0]:g} ps, slow {ends[0][1]:g} to {ends[1][1]:g} ps")
    for fault in faults[:20]:
        print(fault)
    if len(faults) > 20:
        print(f"... and {len(faults) - 20} more")
    compared = len(set(slow) & set(fast))
    if faults:
        print(f"FAIL: {len(faults)} faults in {compared} delay tables of {slow_name} and {fast_name}")
        return 1
    print(f"PASS: {compared} delay tables, each fast table below the slow one at both ends"
          f" (fast at most {max(ratios):.2f} of slow)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
