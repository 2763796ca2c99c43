#!/usr/bin/env python3
"""Liberty view of a block against the block's own timing at one corner.

  compare_liberty.py wrapper VIEW.lib WRAPPER.v
      writes a netlist that holds one instance of the view's cell, with the cell's ports, as a module named
      after the file
  compare_liberty.py compare VIEW.lib BLOCK.arcs VIEW.arcs TOLERANCE_PS
      compares each port arc and the insertion delay, and exits 1 on a difference over the tolerance
"""

import re
import sys


def cell_ports(text):
    """The cell's name and its ports in order, as (name, direction, width or None)."""
    widths = {name: int(width) for name, width in
              re.findall(r'type\s*\("?(\w+)"?\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text)}
    cell = re.search(r'\bcell\s*\("?(\w+)"?\)', text)
    if not cell:
        raise SystemExit("no cell in the view")
    body = text[cell.end():]
    ports, depth, index = [], 0, 0
    for match in re.finditer(r'(\bbus|\bpin)\s*\("?([^")]+)"?\)\s*\{|[{}]', body):
        token = match.group(0)
        if match.group(1):
            if depth == 1:
                direction = re.search(r'direction\s*:\s*(\w+)', body[match.end():]).group(1)
                bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', body[match.end():])
                width = widths[bus_type.group(1)] if match.group(1) == "bus" else None
                ports.append((match.group(2), direction, width))
            depth += 1
        elif token == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                break
    return cell.group(1), ports


def wrapper(view, netlist):
    name, ports = cell_ports(open(view).read())
    lines = [f"// written by scripts/compare_liberty.py from {view}",
             f"module {netlist.rsplit('/', 1)[-1].split('.')[0]} ({', '.join(port for port, _, _ in ports)});"]
    for port, direction, width in ports:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{port};")
    connections = ", ".join(f".{port}({port})" for port, _, _ in ports)
    lines += [f"  {name} block ({connections});", "endmodule", ""]
    open(netlist, "w").write("\n".join(lines))


def insertion(text):
    """min and max clock tree path of the view's clock pin, rise edge, in ps."""
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text).group(1)
    scale = {"ps": 1.0, "ns": 1000.0}[unit]
    found = {}
    for side in ("min", "max"):
        match = re.search(side + r'_clock_tree_path;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)"', text)
        if match:
            found[side] = float(match.group(1)) * scale
    return found


def arcs(path):
    found = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["ARC"] and len(words) == 5:
            found[tuple(words[1:4])] = float(words[4])
        elif words[:1] == ["INSERTION"] and len(words) == 3:
            found[("clock", "insertion", words[1])] = float(words[2])
        elif words:
            raise SystemExit(f"{path}: unread line: {line.strip()}")
    if not found:
        raise SystemExit(f"{path}: no arc")
    return found


def compare(view, block_arcs, view_arcs, tolerance):
    block, timed = arcs(block_arcs), arcs(view_arcs)
    for side, value in insertion(open(view).read()).items():
        timed[("clock", "insertion", side)] = value
    print(f"{'port':24} {'arc':12} {'edge':5} {'block ps':>10} {'view ps':>10} {'diff ps':>9}")
    worst, worst_key, missing = 0.0, None, []
    for key in sorted(block.keys() | timed.keys()):
        if key not in block or key not in timed:
            missing.append(key)
            print(f"{key[0]:24} {key[1]:12} {key[2]:5} {block.get(key, 'none'):>10} {timed.get(key, 'none'):>10}    missing")
            continue
        difference = timed[key] - block[key]
        if abs(difference) >= abs(worst):
            worst, worst_key = difference, key
        print(f"{key[0]:24} {key[1]:12} {key[2]:5} {block[key]:10.2f} {timed[key]:10.2f} {difference:9.2f}")
    verdict = "PASS" if abs(worst) <= tolerance and not missing else "FAIL"
    print(f"{len(block)} block arcs, {len(timed)} view arcs, {len(missing)} on one side only")
    if worst_key:
        print(f"worst difference {worst:.2f} ps at {' '.join(worst_key)}, tolerance {tolerance:g} ps")
    print(f"LIBERTY {verdict} {view}")
    return verdict == "PASS"


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "wrapper":
        wrapper(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "compare":
        sys.exit(0 if compare(*sys.argv[2:5], float(sys.argv[5])) else 1)
    else:
        raise SystemExit(__doc__)
