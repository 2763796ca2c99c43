"""Fit the wire parasitics that the flow estimates to sign-off's extraction of a routed database."""

import argparse
import sys

import numpy

LIBERTY_UNITS = {"ihp": ("pF", 1e-12), "asap7": ("fF", 1e-15)}
CORNERS = ("slow", "typical", "fast")


class FitError(Exception):
    pass


def read_wires(path):
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        rows = [line.rstrip("\n").split("\t") for line in file if line.strip()]
    if header[:4] != ["net", "clock", "pins", "steiner_um"] or not any(c.startswith("global_") for c in header):
        raise FitError(f"{path}: not a wire table of scripts/rc_fit.tcl")
    names = [row[0].replace("\\", "") for row in rows]
    clock = numpy.array([int(row[1]) for row in rows], dtype=bool)
    values = numpy.array([[float(value) for value in row[3:]] for row in rows])
    columns = header[3:]
    return names, clock, values, columns


def read_spef(path):
    """Total capacitance (F, pin capacitance excluded) and resistance (ohm) of each net."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    state = None
    name = None
    cap = res = 0.0
    with open(path) as file:
        for line in file:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*C_UNIT":
                    value, unit = line.split()[1:3]
                    cap_unit = float(value) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}[unit.upper()]
                    continue
                if word == "*R_UNIT":
                    value, unit = line.split()[1:3]
                    res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                    continue
                if word == "*DESIGN_FLOW" and "PIN_CAP NONE" not in line:
                    raise FitError(f"{path}: capacitance includes the pins ({line.strip()})")
                if word == "*NAME_MAP":
                    state = "map"
                    continue
                if word == "*D_NET":
                    if name is not None:
                        nets[name] = (cap, res)
                    if cap_unit is None or res_unit is None:
                        raise FitError(f"{path}: no *C_UNIT or *R_UNIT ahead of the nets")
                    key, total = line.split()[1:3]
                    name = names.get(key, key).replace("\\", "")
                    cap = float(total) * cap_unit
                    res = 0.0
                    state = "net"
                    continue
                if word == "*RES":
                    state = "res"
                    continue
                if word in ("*CONN", "*CAP", "*END", "*PORTS"):
                    state = "net" if word == "*END" else "other"
                    continue
                if state == "map":
                    parts = line.split(None, 1)
                    if len(parts) == 2:
                        names[parts[0]] = parts[1].strip()
                        continue
                    state = None
            if state == "res" and line.strip():
                res += float(line.split()[3]) * res_unit
    if name is not None:
        nets[name] = (cap, res)
    if not nets:
        raise FitError(f"{path}: no net")
    return nets


def least_squares(matrix, target, length):
    """Weighted by the inverse of each net's length, since a net's error grows with its length; these weights
    reproduce the target's total. Nets of no length carry no weight."""
    used = length > 0
    weight = numpy.sqrt(1.0 / length[used])
    weighted = matrix[used] * weight[:, None]
    coefficients, _, rank, _ = numpy.linalg.lstsq(weighted, target[used] * weight, rcond=None)
    if rank < matrix.shape[1]:
        raise FitError("the fit is singular: a column carries no independent data")
    predicted = matrix @ coefficients
    residual = (target[used] - predicted[used]) * weight
    freedom = max(used.sum() - matrix.shape[1], 1)
    covariance = (residual @ residual / freedom) * numpy.linalg.inv(weighted.T @ weighted)
    errors = numpy.sqrt(numpy.diag(covariance))
    return coefficients, errors, predicted


def quality(predicted, actual):
    relative = numpy.abs(predicted - actual) / numpy.where(actual > 0, actual, numpy.inf)
    longest = actual >= numpy.percentile(actual, 90)
    spread = ((actual - actual.mean()) ** 2).sum()
    return {
        "nets": len(actual),
        "r2": 1 - ((actual - predicted) ** 2).sum() / spread if spread else float("nan"),
        "sum": predicted.sum() / actual.sum(),
        "median": numpy.median(relative),
        "p90": numpy.percentile(relative, 90),
        "top": numpy.median(relative[longest]),
    }


LENGTH_BINS = ((0, 10), (10, 30), (30, 100), (100, 300), (300, float("inf")))


def bins(predicted, actual, length):
    """Predicted over actual capacitance, in total and as the median net, by routed length."""
    out = []
    for low, high in LENGTH_BINS:
        chosen = (length >= low) & (length < high)
        if chosen.any():
            out.append((low, high, chosen.sum(), predicted[chosen].sum() / actual[chosen].sum(),
                        numpy.median(predicted[chosen] / numpy.maximum(actual[chosen], 1e-30))))
    return out


def fit_corner(wires, spef):
    names, clock, values, columns = wires
    index = {column: at for at, column in enumerate(columns)}
    missing = [name for name in names if name not in spef]
    if missing:
        raise FitError(f"{len(missing)} routed nets are not in the SPEF, {missing[0]} first")
    cap = numpy.array([spef[name][0] for name in names])
    res = numpy.array([spef[name][1] for name in names])

    layers = [c for c in columns if c.endswith("_um") and c != "steiner_um" and not c.startswith("global_")
              and values[:, index[c]].sum() > 0]
    global_layers = [c for c in columns if c.startswith("global_") and values[:, index[c]].sum() > 0]
    cuts = [c for c in columns if c.endswith("_vias") and values[:, index[c]].sum() > 0]
    if not layers:
        raise FitError("no routed wire")
    # a via of several cuts counts as its cuts in parallel
    cut_columns = [c.replace("_vias", "_parallel") for c in cuts]

    length = values[:, [index[c] for c in layers]]
    vias = values[:, [index[c] for c in cut_columns]]
    steiner = values[:, index["steiner_um"]]

    routed = length.sum(axis=1)
    cap_per_um, cap_error, cap_predicted = least_squares(length, cap, routed)

    # the global route estimate's own wires
    global_length = values[:, [index[c] for c in global_layers]]
    global_cap, global_error, global_predicted = least_squares(global_length, cap, global_length.sum(axis=1))
    global_names = [c[len("global_"):-3] for c in global_layers]
    if not set(global_names) <= {c[:-3] for c in layers}:
        raise FitError(f"the global routes use {', '.join(global_names)}, the detailed routes only "
                       f"{', '.join(c[:-3] for c in layers)}")
    for name, value in zip(global_names, global_cap):
        if value <= 0:
            raise FitError(f"fitted global route capacitance of {name} is {value:.4g}, not positive")
    res_terms, res_error, res_predicted = least_squares(numpy.hstack([length, vias]), res, routed)
    res_per_um = res_terms[: len(layers)]
    res_per_via = res_terms[len(layers):]
    for name, value in zip(layers + cuts, list(cap_per_um) + list(res_terms)):
        if value <= 0:
            raise FitError(f"fitted value of {name} is {value:.4g}, not positive")

    wire_res = res - vias @ res_per_via
    estimate = {}
    for kind, chosen in (("signal", ~clock), ("clock", clock)):
        if chosen.sum() < 10:
            raise FitError(f"only {chosen.sum()} {kind} nets")
        column = steiner[chosen, None]
        c, c_error, c_predicted = least_squares(column, cap[chosen], steiner[chosen])
        r, r_error, r_predicted = least_squares(column, wire_res[chosen], steiner[chosen])
        estimate[kind] = {
            "cap": c[0], "cap_error": c_error[0], "cap_quality": quality(c_predicted, cap[chosen]),
            "res": r[0], "res_error": r_error[0], "res_quality": quality(r_predicted, wire_res[chosen]),
            "routed_over_steiner": length[chosen].sum() / steiner[chosen].sum(),
            "layer_cap_quality": quality(cap_predicted[chosen], cap[chosen]),
        }
    return {
        "layers": [c[:-3] for c in layers],
        "cuts": [c[:-5] for c in cuts],
        "cap": cap_per_um, "cap_error": cap_error,
        "res": res_per_um, "res_error": res_error[: len(layers)],
        "via": res_per_via, "via_error": res_error[len(layers):],
        "cap_quality": quality(cap_predicted, cap),
        "res_quality": quality(res_predicted, res),
        "estimate": estimate,
        "global_layers": global_names,
        "global_cap": global_cap, "global_cap_error": global_error,
        "global_quality": quality(global_predicted, cap),
        "global_um": global_length.sum(axis=0),
        "global_bins": bins(global_predicted, cap, routed),
        "routed_bins": bins(cap_predicted, cap, routed),
        "total_cap": cap.sum(),
        "routed_um": length.sum(axis=0),
        "via_count": vias.sum(axis=0),
    }


def number(value):
    return f"{value:.5E}"


def corner_layers(fit):
    """Resistance of each layer as routed, capacitance as the global route estimate sees its wires."""
    global_cap = dict(zip(fit["global_layers"], fit["global_cap"]))
    return [(layer, res, global_cap.get(layer, cap))
            for layer, res, cap in zip(fit["layers"], fit["res"], fit["cap"])]


def write_rc(path, kit, fits, run, database):
    cap_name, cap_unit = LIBERTY_UNITS[kit]
    kohm = 1e3
    nominal = fits["typical"]
    lines = [
        f"# generated by scripts/rc_fit.py from the database of run {run} ({database}); do not edit",
        "# wire resistance and capacitance fitted per net to sign-off's extraction of that database",
        "",
        f"# values in the units of the kit's Liberty: kohm and {cap_name} per micron, kohm per via",
        "if {abs([sta::resistance_sta_ui 1e3] - 1) > 1e-6 || "
        f"abs([sta::capacitance_sta_ui {cap_unit:g}] - 1) > 1e-6}} {{",
        f"  utl::error FLW 656 \"[info script] holds kohm and {cap_name}, which are not the Liberty's units\"",
        "}",
        "",
        "# per micron of routed wire and per via, typical corner. Set without -corner, they also go to the",
        "# database's layers, which set_wire_rc -layer reads when it has no -corner; scripts/extract_spef.tcl",
        "# takes the via lines for cuts that the database gives no resistance.",
    ]
    for layer, res, cap in zip(nominal["layers"], nominal["res"], nominal["cap"]):
        lines.append(f"set_layer_rc -layer {layer} -resistance {number(res / kohm)} "
                     f"-capacitance {number(cap / cap_unit)}")
    for cut, res in zip(nominal["cuts"], nominal["via"]):
        lines.append(f"set_layer_rc -via {cut} -resistance {number(res / kohm)}")
    # the loop runs in a procedure of its own: load.tcl sources this file inside one
    lines += [
        "",
        "# each corner as sign-off extracts it. The layers' capacitance is fitted to the global route estimate's",
        "# wires, which run from each pin to the centre of its routing cell and so lengthen the lowest layers,",
        "# and the signal and clock wires to the placement estimate's Steiner trees.",
        "apply {corner_rc {",
        "  foreach corner [sta::scenes] {",
        "    if {![dict exists $corner_rc $corner]} {",
        "      utl::error FLW 657 \"[info script] has no wire RC for corner $corner\"",
        "    }",
        "    dict for {layer rc} [dict get $corner_rc $corner layers] {",
        "      set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1] -corner $corner",
        "    }",
        "    foreach kind {signal clock} {",
        "      lassign [dict get $corner_rc $corner $kind] resistance capacitance",
        "      set_wire_rc -$kind -resistance $resistance -capacitance $capacitance -corner $corner",
        "    }",
        "  }",
        "}} {"]
    for corner in CORNERS:
        fit = fits[corner]
        lines.append(f"  {corner} {{")
        lines.append("    layers {")
        for layer, res, cap in corner_layers(fit):
            lines.append(f"      {layer} {{{number(res / kohm)} {number(cap / cap_unit)}}}")
        lines.append("    }")
        for kind in ("signal", "clock"):
            estimate = fit["estimate"][kind]
            lines.append(f"    {kind} {{{number(estimate['res'] / kohm)} {number(estimate['cap'] / cap_unit)}}}")
        lines.append("  }")
    lines.append("}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append("   * - " + str(row[0]))
        out += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(out) + "\n"


def describe(quality_of):
    return [f"{quality_of['r2']:.4f}", f"{quality_of['sum']:.3f}", f"{100 * quality_of['median']:.1f}%",
            f"{100 * quality_of['p90']:.1f}%", f"{100 * quality_of['top']:.1f}%"]


def report(fits):
    text = []
    quality_header = ["fit", "nets", "R2", "predicted / actual sum", "median error", "90th percentile",
                      "median error, largest 10% of nets"]
    for corner in CORNERS:
        fit = fits[corner]
        text.append(f"{corner} corner, total wire capacitance {fit['total_cap'] * 1e12:.2f} pF\n")
        global_at = {layer: at for at, layer in enumerate(fit["global_layers"])}
        rows = []
        for at, layer in enumerate(fit["layers"]):
            row = [layer, f"{fit['routed_um'][at]:.0f}", f"{fit['res'][at]:.4g} +- {fit['res_error'][at]:.2g}",
                   f"{fit['cap'][at] * 1e15:.4f} +- {fit['cap_error'][at] * 1e15:.4f}"]
            if layer in global_at:
                g = global_at[layer]
                row += [f"{fit['global_um'][g]:.0f}",
                        f"{fit['global_cap'][g] * 1e15:.4f} +- {fit['global_cap_error'][g] * 1e15:.4f}"]
            else:
                row += ["0", ""]
            rows.append(row)
        for at, cut in enumerate(fit["cuts"]):
            rows.append([cut, f"{fit['via_count'][at]:.0f} vias",
                         f"{fit['via'][at]:.4g} +- {fit['via_error'][at]:.2g} per via", "", "", ""])
        text.append(table(["layer", "routed um", "ohm per um", "fF per routed um", "global route um",
                           "fF per global route um"], rows))
        rows = [["layer capacitance on routed length", fit["cap_quality"]["nets"]] + describe(fit["cap_quality"]),
                ["layer and via resistance on routed length and vias", fit["res_quality"]["nets"]]
                + describe(fit["res_quality"]),
                ["layer capacitance on global route length", fit["global_quality"]["nets"]]
                + describe(fit["global_quality"])]
        for kind in ("signal", "clock"):
            estimate = fit["estimate"][kind]
            rows.append([f"layer capacitance on routed length, {kind} nets", estimate["layer_cap_quality"]["nets"]]
                        + describe(estimate["layer_cap_quality"]))
            rows.append([f"{kind} capacitance on Steiner length ({estimate['cap'] * 1e15:.4f} fF per um)",
                         estimate["cap_quality"]["nets"]] + describe(estimate["cap_quality"]))
            rows.append([f"{kind} wire resistance on Steiner length ({estimate['res']:.4g} ohm per um, "
                         f"routed / Steiner length {estimate['routed_over_steiner']:.3f})",
                         estimate["res_quality"]["nets"]] + describe(estimate["res_quality"]))
        text.append(table(quality_header, rows))
        rows = []
        for routed, global_route in zip(fit["routed_bins"], fit["global_bins"]):
            low, high, nets, routed_sum, routed_median = routed
            rows.append([f"{low:g} to {high:g} um" if high != float("inf") else f"over {low:g} um", nets,
                         f"{routed_sum:.3f}", f"{routed_median:.3f}", f"{global_route[3]:.3f}",
                         f"{global_route[4]:.3f}"])
        text.append(table(["routed length", "nets", "routed fit, sum", "routed fit, median net",
                           "global route fit, sum", "global route fit, median net"], rows))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, choices=sorted(LIBERTY_UNITS))
    parser.add_argument("--wires", required=True, help="wire table of scripts/rc_fit.tcl")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE",
                        help="sign-off's SPEF of a flow corner (slow, typical, fast)")
    parser.add_argument("--run", required=True, help="name of the run whose database was fitted")
    parser.add_argument("--database", required=True, help="the database, as the generated file names it")
    parser.add_argument("--out", required=True, help="generated RC file")
    args = parser.parse_args()

    spefs = {}
    for item in args.spef:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            parser.error(f"--spef {item}: CORNER=FILE with CORNER one of {', '.join(CORNERS)}")
        spefs[corner] = path
    if set(spefs) != set(CORNERS):
        parser.error(f"--spef needed for each of {', '.join(CORNERS)}")

    try:
        wires = read_wires(args.wires)
        fits = {corner: fit_corner(wires, read_spef(path)) for corner, path in spefs.items()}
        write_rc(args.out, args.kit, fits, args.run, args.database)
    except (FitError, OSError, ValueError, KeyError) as error:
        print(f"rc_fit: {error}", file=sys.stderr)
        return 1
    print(report(fits))
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
