"""Setup WNS and TNS at the slow corner through the flow's stages against sign-off's, as an RST table."""

import argparse
import hashlib
import json
import os
import re
import sys

TIME_UNITS = {"asap7": ("ps", 1e-3), "ihp": ("ns", 1.0)}
NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
STAGE_LINE = re.compile(rf"FLW-0601\] (\S+)(?: (\S+))? (\S+): setup WNS {NUMBER} TNS {NUMBER}, hold")


class Missing(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")


def stage_line(build, stage, label=None):
    """The stage's report at the slow corner: its last one, or the one under the label."""
    path = os.path.join(build, f"{stage}.log")
    found = None
    for line in read(path).splitlines():
        if f"FLW-0601] {stage} " not in line:
            continue
        match = STAGE_LINE.search(line)
        if not match:
            raise Missing(f"{path}: unparsable line: {line.strip()}")
        name, step, corner, wns, tns = match.groups()
        if name == stage and corner == "slow" and (label is None or step == label):
            found = (float(wns), float(tns), step or "", path)
            if label is not None:
                break
    if found is None:
        raise Missing(f"{path}: no FLW-0601 line of {stage}{' ' + label if label else ''} at the slow corner")
    return found


def placement(build):
    """The report target's slow corner in mode func when it is newer than the placed database, else the
    stage's own report (worst of its corners)."""
    database = os.path.join(build, "3_place.odb")
    report = os.path.join(build, "3_place_func_slow.log")
    stage = os.path.join(build, "3_place.log")
    if os.path.exists(report) and os.path.exists(database) and os.path.getmtime(report) >= os.path.getmtime(database):
        path, source = report, "func mode"
    else:
        path, source = stage, "stage, worst corner"
    text = read(path)
    wns = re.findall(rf"^worst slack max {NUMBER}\s*$", text, re.MULTILINE)
    tns = re.findall(rf"^tns max {NUMBER}\s*$", text, re.MULTILINE)
    if len(wns) != 1 or len(tns) != 1:
        raise Missing(f"{path}: {len(wns)} 'worst slack max' and {len(tns)} 'tns max' lines, one of each expected")
    return float(wns[0]), float(tns[0]), source, path


def signoff(report_path, build):
    report = json.loads(read(report_path))
    try:
        checks = report["checks"]
        figures = report["figures"]
        slow = [item["name"].split("/", 1)[1] for item in checks["corners"]["items"]
                if item["name"].startswith("files/") and "a slow corner" in item["text"]]
    except (KeyError, TypeError, IndexError):
        raise Missing(f"{report_path}: no corners check")
    if len(slow) != 1:
        raise Missing(f"{report_path}: {len(slow)} slow corners, one expected")
    slow = slow[0]
    key = f"setup_slack_func_{slow}_ns"
    if key not in figures:
        raise Missing(f"{report_path}: no figure {key}")

    # the negative slack that the setup items count, internal and at the outputs
    tns = 0.0
    items = {item["name"]: item for item in checks.get("slack", {}).get("items", [])}
    for name in (f"setup/func/{slow}", f"output_setup/func/{slow}"):
        if name not in items:
            raise Missing(f"{report_path}: no slack item {name}")
        text = items[name]["text"]
        value = re.match(rf"{NUMBER} ns", text)
        if not value:
            raise Missing(f"{report_path}: unparsable item {name}: {text}")
        if float(value.group(1)) < 0:
            total = re.search(rf"by {NUMBER} ns in all", text)
            if not total:
                raise Missing(f"{report_path}: item {name} misses without a total: {text}")
            tns -= float(total.group(1))

    # sign-off must have judged the build's own database
    inputs = {os.path.basename(path): digest for path, digest in report.get("inputs", {}).items()}
    database = os.path.join(build, "6_final.odb")
    if "6_final.odb" not in inputs:
        raise Missing(f"{report_path}: no 6_final.odb among its inputs")
    digest = hashlib.sha256()
    with open(database, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != inputs["6_final.odb"]:
        raise Missing(f"{report_path} judged another database than {database}")
    return float(figures[key]), tns, f"{slow}, func mode", report_path


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - stage", "     - setup WNS (ns)", "     - setup TNS (ns)", "     - WNS less sign-off's (ns)",
             "     - source"]
    reference = rows[-1][1] if rows and rows[-1][0] == "sign-off" and rows[-1][1] is not None else None
    for stage, wns, tns, source in rows:
        if wns is None:
            cells = ["missing", "missing", ""]
        else:
            cells = [f"{wns:+.3f}", f"{tns:.3f}", f"{wns - reference:+.3f}" if reference is not None else ""]
        lines.append(f"   * - {stage}")
        lines += [f"     - {cell}" for cell in cells + [source]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="a level's build folder, such as build/flow/ihp")
    parser.add_argument("--signoff", help="sign-off's report.json (default build/signoff/final_KIT/report.json)")
    parser.add_argument("--kit", help=f"{', '.join(TIME_UNITS)} (default: the build folder's name)")
    args = parser.parse_args()

    kit = args.kit or os.path.basename(os.path.normpath(args.build))
    if kit not in TIME_UNITS:
        parser.error(f"kit {kit} unknown, so is the stage logs' time unit: give --kit")
    unit, to_ns = TIME_UNITS[kit]
    report_path = args.signoff or os.path.join("build", "signoff", f"final_{kit}", "report.json")

    rows = []
    problems = []
    stages = [
        ("3_place", lambda: placement(args.build)),
        ("4_cts", lambda: stage_line(args.build, "4_cts")),
        ("5_1_grt", lambda: stage_line(args.build, "5_1_grt")),
        ("6_2_eco extracted", lambda: stage_line(args.build, "6_2_eco", "extracted")),
    ]
    for name, reader in stages:
        try:
            wns, tns, source, path = reader()
            rows.append((name, wns * to_ns, tns * to_ns, f"{source} {os.path.basename(path)}".strip()))
        except Missing as error:
            rows.append((name, None, None, ""))
            problems.append(str(error))
    # a repair at the ECO stage reports again; the database it saves is the one that sign-off reads
    try:
        wns, tns, source, path = stage_line(args.build, "6_2_eco", "repaired")
        rows.append(("6_2_eco repaired", wns * to_ns, tns * to_ns, f"{source} {os.path.basename(path)}"))
    except Missing:
        pass
    try:
        wns, tns, source, path = signoff(report_path, args.build)
        rows.append(("sign-off", wns, tns, f"{source} {path}"))
    except (Missing, OSError, json.JSONDecodeError) as error:
        rows.append(("sign-off", None, None, ""))
        problems.append(str(error))

    # the stage logs must come from one run
    logs = [os.path.join(args.build, f"{stage}.log") for stage in ("3_place", "4_cts", "5_1_grt", "6_2_eco")]
    times = [(os.path.getmtime(log), log) for log in logs if os.path.exists(log)]
    for (earlier, earlier_log), (later, later_log) in zip(times, times[1:]):
        if later < earlier:
            problems.append(f"{later_log} is older than {earlier_log}: the folder holds stages of different runs")

    print(f"Setup at the slow corner, {args.build} (stage logs in {unit})\n")
    print(table(rows))
    for problem in problems:
        print(f"correlation: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
