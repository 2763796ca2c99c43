import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def tokens(path):
    items = []
    pin = ""
    group = ""
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
            found = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|"
                             r"fall_constraint|capacitance|max_transition|related_pin)\b", line)
            if found:
                group = found.group(1)
            if line.lstrip().startswith(("date", "comment", "revision")):
                continue
            for word in re.split(r"[\s,\"();:]+", line):
                if NUMBER.fullmatch(word):
                    items.append((float(word), pin, group))
                elif word:
                    items.append((word, pin, group))
    return items


def main():
    start_path, changed_path = sys.argv[1], sys.argv[2]
    start = tokens(start_path)
    changed = tokens(changed_path)
    if len(start) != len(changed):
        print(f"FAIL liberty_delta: {start_path} has {len(start)} tokens, {changed_path} {len(changed)}")
        sys.exit(1)
    moved = {}
    for (before, pin, group), (after, _, _) in zip(start, changed):
        if isinstance(before, float) != isinstance(after, float):
            print(f"FAIL liberty_delta: the two views differ in structure at pin {pin}: {before} against {after}")
            sys.exit(1)
        if isinstance(before, str):
            if before != after:
                print(f"FAIL liberty_delta: the two views differ in structure at pin {pin}: {before} against {after}")
                sys.exit(1)
            continue
        delta = after - before
        if delta:
            key = (pin, group)
            if key not in moved or abs(delta) > abs(moved[key]):
                moved[key] = delta
    if not moved:
        print(f"liberty_delta: {changed_path} has every value of {start_path}")
        return
    worst = sorted(moved.items(), key=lambda item: -abs(item[1]))
    print(f"liberty_delta: {len(moved)} pin and table kinds moved; largest: " +
          "; ".join(f"{pin} {group} {delta:+.4g}" for (pin, group), delta in worst[:8]))


main()
