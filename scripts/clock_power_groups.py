#!/usr/bin/env python3
# usage: clock_power_groups.py NETLIST.v INSTANCES.tsv
# power of each scan group's clock network (tree buffers, inverters and clock gates below its
# group gate) and of the registers and macros that it clocks, from sign-off's instance power.
# A scan netlist clocks each register by the group of its placement band.
import re
import sys
from collections import defaultdict

GROUPS = 4
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
CLOCK_OUT = {"Y", "GCLK"}
CLOCK_IN = {"A", "CLK"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net.strip()].append((name, pin))
    return cells, loads


def main():
    netlist, instances = sys.argv[1:3]
    cells, loads = read_netlist(netlist)
    power = {}
    total = 0.0
    with open(instances) as table:
        header = table.readline().split()
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{instances}: unexpected header {header}")
        column = header.index("total_w")
        for line in table:
            fields = line.split()
            power[fields[0]] = float(fields[column])
            total += float(fields[column])

    rows = []
    seen = set()
    for group in range(GROUPS):
        gate = f"u_clock_control.g_group[{group}].u_group_gate.u_cell"
        if gate not in cells:
            sys.exit(f"no group gate {gate} in {netlist}")
        tree = [gate]
        sinks = []
        frontier = [cells[gate][1]["GCLK"].strip()]
        while frontier:
            net = frontier.pop()
            for name, pin in loads[net]:
                if name in seen:
                    continue
                seen.add(name)
                cell, pins = cells[name]
                if TREE_CELL.match(cell) and pin in CLOCK_IN:
                    tree.append(name)
                    frontier += [pins[out].strip() for out in CLOCK_OUT if out in pins]
                else:
                    sinks.append(name)
        missing = [name for name in tree + sinks if name not in power]
        if missing:
            sys.exit(f"{len(missing)} instances of group {group} have no power, first {missing[0]}")
        macros = [name for name in sinks if cells[name][0].startswith("fakeram")]
        registers = [name for name in sinks if name not in macros]
        tree_mw = 1e3 * sum(power[name] for name in tree)
        register_mw = 1e3 * sum(power[name] for name in registers)
        macro_mw = 1e3 * sum(power[name] for name in macros)
        rows.append((group, len(tree), tree_mw, len(registers), register_mw, len(macros), macro_mw))

    print(f"total {1e3 * total:.2f} mW over {len(power)} instances")
    print("group  tree_cells  tree_mW  registers  registers_mW  macros  macros_mW")
    for row in rows + [("all",) + tuple(sum(r[i] for r in rows) for i in range(1, 7))]:
        print(f"{row[0]:>5}  {row[1]:10d}  {row[2]:7.2f}  {row[3]:9d}  {row[4]:12.2f}  {row[5]:6d}  {row[6]:9.2f}")


if __name__ == "__main__":
    main()
