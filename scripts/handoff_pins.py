#!/usr/bin/env python3
# usage: handoff_pins.py LEF OUT_RST [COMMAND]
# writes the pin table of the block (doc/pins.rst) from its hand-off abstract
import re
import sys
from collections import Counter

SUPPLIES = ("VDD", "VSS")


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)$", text, re.M).group(1)
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        direction = re.search(r"DIRECTION (\w+) ;", body).group(1).lower()
        pins.append({"name": name, "direction": direction, "shapes": shapes})
    return macro, width, height, pins


def edge_of(box, width, height):
    left, bottom, right, top = box
    if left == 0:
        return "west"
    if right == width:
        return "east"
    if bottom == 0:
        return "south"
    if top == height:
        return "north"
    raise ValueError("pin shape %s does not touch the outline" % box)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def microns(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def words(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def port_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def main():
    lef_path, output_path = sys.argv[1], sys.argv[2]
    command = sys.argv[3] if len(sys.argv) > 3 else "make pin-table"
    macro, width, height, pins = read_abstract(lef_path)
    signals = []
    for pin in pins:
        if pin["name"] in SUPPLIES:
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError("pin %s has %d shapes" % (pin["name"], len(pin["shapes"])))
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        depth = box[2] - box[0] if edge in ("west", "east") else box[3] - box[1]
        span = box[3] - box[1] if edge in ("west", "east") else box[2] - box[0]
        signals.append(dict(pin, layer=layer, edge=edge, along=along, depth=depth, span=span))
    supplies = [pin for pin in pins if pin["name"] in SUPPLIES]
    edge_order = ["west", "east", "south", "north"]

    # ports
    ports = {}
    for pin in signals:
        ports.setdefault(port_of(pin["name"]), []).append(pin)
    port_rows = []
    for port in sorted(ports, key=lambda name: (edge_order.index(ports[name][0]["edge"]), name)):
        members = ports[port]
        bits = [bit_of(pin["name"]) for pin in members]
        label = "``%s[%d:%d]``" % (port, max(bits), min(bits)) if bits[0] is not None else "``%s``" % port
        edges = sorted({pin["edge"] for pin in members}, key=edge_order.index)
        layers = sorted({pin["layer"] for pin in members})
        low = min(pin["along"] for pin in members)
        high = max(pin["along"] for pin in members)
        extent = "%.3f" % low if len(members) == 1 else "%.3f to %.3f" % (low, high)
        port_rows.append([label, members[0]["direction"], len(members), ", ".join(edges), ", ".join(layers), extent])

    # pins along each edge
    pin_rows = []
    for pin in sorted(signals, key=lambda pin: (edge_order.index(pin["edge"]), pin["along"])):
        pin_rows.append(["``%s``" % pin["name"], pin["direction"], pin["edge"], pin["layer"], "%.3f" % pin["along"]])

    shape_rows = []
    for (layer, depth, span), count in sorted(Counter((pin["layer"], round(pin["depth"], 4), round(pin["span"], 4))
                                                      for pin in signals).items()):
        shape_rows.append([layer, "%.3f" % depth, "%.3f" % span, count])

    net_straps = []
    for pin in supplies:
        counts = Counter(layer for layer, box in pin["shapes"])
        net_straps.append(" and ".join("%d on %s" % (counts[layer], layer) for layer in sorted(counts)))
    if len(set(net_straps)) == 1:
        strap_text = net_straps[0] + " for each net"
    else:
        strap_text = words("%s for %s" % (text, pin["name"]) for text, pin in zip(net_straps, supplies))
    edges = sorted({pin["edge"] for pin in signals}, key=edge_order.index)
    layers = sorted({pin["layer"] for pin in signals})
    direction = words((["from south to north"] if {"west", "east"} & set(edges) else [])
                      + (["from west to east"] if {"south", "north"} & set(edges) else []))

    text = """.. generated from the hand-off abstract by scripts/handoff_pins.py ({command}), do not edit

Pins
====

``{macro}`` is {width} um wide and {height} um high, with its origin at the south-west
corner. Its {count} signal pins lie on the {edges} edges, on {layers}, with one shape each.
The supplies VDD and VSS are the straps of the power grid, {straps},
and the chip connects to them through the bumps listed in ``{macro}.bumps``. Positions are in
micrometres and give the centre of each pin shape along its edge. The abstract ``{macro}.lef``
holds the exact shapes.

Ports
-----

{ports}

Pin shapes
----------

Depth is measured into the block from its edge, and width along the edge.

{shapes}

Pins along the edges
--------------------

Pins are listed edge by edge, in the order {edges}, and {direction} along each edge.

{pins}
""".format(command=command, macro=macro, width=microns(width), height=microns(height), count=len(signals),
           edges=words(edges), layers=words(layers), straps=strap_text, direction=direction,
           ports=table(["Port", "Direction", "Bits", "Edge", "Layers", "Position (um)"], port_rows),
           shapes=table(["Layer", "Depth (um)", "Width (um)", "Pins"], shape_rows),
           pins=table(["Pin", "Direction", "Edge", "Layer", "Position (um)"], pin_rows))
    with open(output_path, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
