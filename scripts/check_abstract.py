#!/usr/bin/env python3
"""LEF abstract of the block against its floorplan's pin order and its Liberty view's ports.

  check_abstract.py BLOCK.lef VIEW.lib [VIEW.lib ...]

West edge, north to south: main stream, phase, cross-polarized samples. East edge: the main stream level
with its west partners, then decision and error. The clock at the middle of the north edge. South edge,
west to east: reset and instance strap, then each chain's scan_in and scan_out, with scan_en in the middle.
"""

import re
import sys

from compare_liberty import cell_ports

WEST = ["main_in_i", "main_in_q", "main_in_valid", "main_in_packet", "phase_in", "phase_in_valid",
        "xpol_in_i", "xpol_in_q", "xpol_in_valid"]
EAST_SLICER = ["decision_i", "decision_q", "error_i", "error_q", "decision_valid"]


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"{path}: no MACRO")
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2)).groups())
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(2), re.M | re.S):
        rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)]
        use = re.search(r"USE (\w+)", body)
        pins[name] = (use.group(1) if use else "SIGNAL", rects)
    return macro.group(1), width, height, pins


def bits(names, port):
    """The port's bits, most significant first, or the port itself."""
    found = [name for name in names if re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)]
    found.sort(key=lambda name: -int(re.search(r"\[(\d+)\]$", name).group(1)))
    return found or ([port] if port in names else [])


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    return "west" if x0 <= 0 else "east" if x1 >= width else "south" if y0 <= 0 else "north" if y1 >= height else "inside"


def check(lef, views):
    name, width, height, pins = read_lef(lef)
    signals = {pin: rects for pin, (use, rects) in pins.items() if use not in ("POWER", "GROUND")}
    faults = []

    def fault(text):
        faults.append(text)
        print(f"  fault: {text}")

    # every signal pin has one shape on one edge
    place = {}
    for pin, rects in sorted(signals.items()):
        edges = {edge(rect, width, height) for rect in rects}
        if len(rects) != 1 or len(edges) != 1 or "inside" in edges:
            fault(f"{pin} has {len(rects)} shapes on {sorted(edges)}")
            continue
        x0, y0, x1, y1 = rects[0]
        place[pin] = (edges.pop(), (x0 + x1) / 2, (y0 + y1) / 2)

    def along(side, key, reverse=False):
        return [pin for pin, _ in sorted(((pin, spot) for pin, spot in place.items() if spot[0] == side),
                                         key=lambda item: item[1][key], reverse=reverse)]

    names = list(signals)
    expected = {
        "west": [bit for port in WEST for bit in bits(names, port)],
        "east": [bit.replace("main_in_", "main_out_") for port in WEST if port.startswith("main_in_")
                 for bit in bits(names, port)] + [bit for port in EAST_SLICER for bit in bits(names, port)],
        "north": ["clk"],
    }
    chains = len(bits(names, "scan_in"))
    scan = []
    for chain in range(chains):
        if chain == chains // 2:
            scan.append("scan_en")
        scan += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    expected["south"] = ["rst_n"] + bits(names, "instance_id") + scan
    found = {"west": along("west", 2, True), "east": along("east", 2, True),
             "north": along("north", 1), "south": along("south", 1)}

    for side in ("west", "east", "north", "south"):
        ok = found[side] == expected[side]
        print(f"{side:6} {len(found[side]):3} pins  {'in order' if ok else 'out of order'}")
        if not ok:
            for index, (have, want) in enumerate(zip(found[side] + ["-"] * 999, expected[side] + ["-"] * 999)):
                if have != want:
                    fault(f"{side} pin {index}: {have} where the floorplan puts {want}")
                    break
            if len(found[side]) != len(expected[side]):
                fault(f"{side}: {len(found[side])} pins, the floorplan has {len(expected[side])}")

    # the main stream leaves level with its input
    for pin in expected["east"]:
        partner = pin.replace("main_out_", "main_in_")
        if pin.startswith("main_out_") and pin in place and partner in place:
            if abs(place[pin][2] - place[partner][2]) > 1e-6:
                fault(f"{pin} at y {place[pin][2]:.3f}, {partner} at {place[partner][2]:.3f}")

    # the clock at the middle of the north edge, within a pin's width
    if "clk" in place and place["clk"][0] == "north":
        x0, _, x1, _ = signals["clk"][0]
        if abs(place["clk"][1] - width / 2) > (x1 - x0):
            fault(f"clk at x {place['clk'][1]:.3f}, the middle is {width / 2:.3f}")

    # the same ports as each Liberty view, supplies too
    lef_ports = set(pins)
    for view in views:
        cell, ports = cell_ports(open(view).read())
        view_ports = {f"{port}[{bit}]" for port, direction, bus in ports if bus for bit in range(bus)}
        view_ports |= {port for port, direction, bus in ports if not bus}
        if cell != name:
            fault(f"{view} models {cell}, the LEF {name}")
        for pin in sorted(lef_ports ^ view_ports):
            fault(f"{pin} is {'only in the LEF' if pin in lef_ports else 'only in ' + view}")

    print(f"{len(signals)} signal pins on a {width:g} x {height:g} um outline, {len(faults)} faults")
    print(f"ABSTRACT {'PASS' if not faults else 'FAIL'} {lef}")
    return not faults


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    sys.exit(0 if check(sys.argv[1], sys.argv[2:]) else 1)
