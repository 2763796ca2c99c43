import re
import sys


def pins(path):
    found = {}
    name = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "PIN" and len(fields) == 2:
                name = fields[1]
                found[name] = []
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == name:
                name = None
            elif name is not None:
                found[name].append(" ".join(fields))
    if not found:
        print(f"FAIL lef_pins: no PIN in {path}")
        sys.exit(1)
    return found


def main():
    start_path, changed_path = sys.argv[1], sys.argv[2]
    start = pins(start_path)
    changed = pins(changed_path)
    differences = []
    for name in sorted(set(start) | set(changed)):
        if name not in changed:
            differences.append(f"{name} missing from {changed_path}")
        elif name not in start:
            differences.append(f"{name} not in {start_path}")
        elif start[name] != changed[name]:
            differences.append(f"{name} differs")
    shapes = sum(len([line for line in lines if re.match(r"RECT|POLYGON", line)]) for lines in start.values())
    if differences:
        print(f"FAIL lef_pins: {len(differences)} of {len(start)} pins differ: {'; '.join(differences[:10])}")
        sys.exit(1)
    print(f"PASS lef_pins: {len(start)} pins with {shapes} shapes, direction, use and layers as in {start_path}")


main()
