#!/usr/bin/env python3
# ============================================================================
# rc_fit.py
# Fits layer RC for estimates to sign-off parasitics
# ============================================================================

import argparse
import os
import re
import sys

import numpy

WIRE_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUT_LAYERS = ["mcon", "via", "via2", "via3", "via4"]
FIXED_VIA_CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}

# Via resistances that the sign-off sets on the technology's cut layers, ohm
SIGNOFF_VIA_OHMS = {"mcon": 9.3, "via": 4.5, "via2": 3.41, "via3": 3.41, "via4": 0.38}

# Nets with less routed metal than this are left out of the fits, um
SHORTEST_NET = 10.0

DIRECTIONS = {"horizontal": ["met1", "met3", "met5"], "vertical": ["li1", "met2", "met4"]}

CORNER_RULES = {"slow": "max", "typical": "nom", "fast": "min"}


def plain_name(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

class RoutedNet:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.rule = ""
        self.length = dict.fromkeys(WIRE_LAYERS, 0.0)
        self.cuts = dict.fromkeys(CUT_LAYERS, 0.0)


def read_def(path):
    """Routed length per layer and via count per cut layer of every net."""
    units = 1000.0
    generated_vias = {}
    nets = {}
    net = None
    in_vias = False
    in_nets = False
    via_name = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if not in_nets:
                if words[0] == "UNITS" and "MICRONS" in words:
                    units = float(words[3])
                elif words[0] == "VIAS":
                    in_vias = True
                elif words[0] == "END" and len(words) > 1 and words[1] == "VIAS":
                    in_vias = False
                elif in_vias:
                    if words[0] == "-":
                        via_name = words[1]
                        generated_vias[via_name] = [None, 1]
                    if "LAYERS" in words:
                        generated_vias[via_name][0] = words[words.index("LAYERS") + 2]
                    if "ROWCOL" in words:
                        index = words.index("ROWCOL")
                        generated_vias[via_name][1] = int(words[index + 1]) * int(words[index + 2])
                elif words[0] == "NETS":
                    in_nets = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break

            # Net header and its properties
            if words[0] == "-":
                net = RoutedNet(plain_name(words[1]))
                nets[net.name] = net
            if "USE" in words:
                net.use = words[words.index("USE") + 1]
            if "NONDEFAULTRULE" in words:
                net.rule = words[words.index("NONDEFAULTRULE") + 1]

            # Wire and via statements
            for keyword in ("ROUTED", "NEW", "FIXED", "COVER"):
                if keyword in words:
                    break
            else:
                continue
            statement = words[words.index(keyword) + 1:]
            if not statement or statement[0] not in WIRE_LAYERS:
                continue
            layer = statement[0]
            text = " ".join(statement)
            if "RECT" in statement or "VIRTUAL" in statement:
                continue
            points = point.findall(text)
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None:
                    net.length[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            tail = text.rsplit(")", 1)[-1].split()
            if tail and tail[0] != ";":
                via = tail[0]
                if via in generated_vias:
                    cut, count = generated_vias[via]
                    net.cuts[cut] += 1.0 / count
                elif via[:4] in FIXED_VIA_CUTS:
                    net.cuts[FIXED_VIA_CUTS[via[:4]]] += 1.0
    return nets


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net."""
    names = {}
    totals = {}
    cap_scale = 1.0
    res_scale = 1.0
    section = None
    net = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                net = plain_name(names.get(key, key))
                totals[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) < 2:
                    section = None
                else:
                    names[words[0]] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    totals[net][1] += float(words[3]) * res_scale
    return totals


# ----------------------------------------------------------------------------
# Fits
# ----------------------------------------------------------------------------

def fit(nets, totals, group, columns):
    """Least squares of cap and of wire resistance on routed length.

    Each column sums the length of one or more layers."""
    layers = list(columns)
    rows, caps, resistances, names = [], [], [], []
    for net in nets:
        if net.name not in totals:
            continue
        length = [sum(net.length[layer] for layer in columns[label]) for label in layers]
        if sum(length) < SHORTEST_NET:
            continue
        via_ohms = sum(net.cuts[cut] * SIGNOFF_VIA_OHMS[cut] for cut in CUT_LAYERS)
        rows.append(length)
        caps.append(totals[net.name][0])
        resistances.append(totals[net.name][1] - via_ohms)
        names.append(net.name)
    if len(rows) < len(layers):
        return None
    matrix = numpy.array(rows)
    caps = numpy.array(caps)
    resistances = numpy.array(resistances)
    cap_per_um = numpy.linalg.lstsq(matrix, caps, rcond=None)[0]
    res_per_um = numpy.linalg.lstsq(matrix, resistances, rcond=None)[0]
    return {
        "group": group, "layers": layers, "nets": len(rows), "matrix": matrix,
        "caps": caps, "resistances": resistances, "names": names,
        "cap_per_um": dict(zip(layers, cap_per_um)),
        "res_per_um": dict(zip(layers, res_per_um)),
        "layer_length": dict(zip(layers, matrix.sum(axis=0))),
    }


def residuals(result):
    """Relative residuals of cap and resistance, and the summed ratio."""
    lines = []
    for quantity, measured, values in (
            ("cap", result["caps"], result["cap_per_um"]),
            ("res", result["resistances"], result["res_per_um"])):
        predicted = result["matrix"] @ numpy.array([values[layer] for layer in result["layers"]])
        keep = measured > 0
        relative = (predicted[keep] - measured[keep]) / measured[keep]
        long_nets = result["matrix"].sum(axis=1)[keep] >= 200.0
        percentiles = numpy.percentile(relative, [5, 50, 95])
        line = (f"  {quantity}  sum ratio {predicted.sum() / measured.sum():.4f}  "
                f"rms {numpy.sqrt(numpy.mean(relative ** 2)) * 100:5.1f}%  "
                f"p5/p50/p95 {percentiles[0] * 100:+6.1f}/{percentiles[1] * 100:+6.1f}/"
                f"{percentiles[2] * 100:+6.1f}%")
        if long_nets.any():
            line += (f"  nets >= 200 um: {long_nets.sum()}, rms "
                     f"{numpy.sqrt(numpy.mean(relative[long_nets] ** 2)) * 100:.1f}%")
        lines.append(line)
    return lines


def platform_ratio(result, platform):
    """Sum of the platform values' capacitance over the measured one."""
    if not platform:
        return None
    values = numpy.array([platform.get(layer, (0.0, 0.0))[0] for layer in result["layers"]])
    return (result["matrix"] @ values).sum() * 1e-0 / result["caps"].sum()


def read_platform(path):
    values = {}
    if not path:
        return values
    with open(path) as channel:
        for line in channel:
            found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", line)
            if found:
                values[found.group(1)] = (float(found.group(2)), float(found.group(3)) * 1e3)
    return values


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def project_path(path):
    """Names a file relative to the project, and a file of a build folder
    kept elsewhere by its place below build/."""
    relative = os.path.relpath(os.path.abspath(path))
    if not relative.startswith(".."):
        return relative
    parts = os.path.abspath(path).split(os.sep)
    for index, part in enumerate(parts):
        if index > 0 and part in ("flow", "signoff"):
            return os.path.join("build", *parts[index:])
    return os.path.basename(path)


def write_tcl(path, def_path, spefs, fits, clock_layers, fallback, layout):
    corners = list(spefs)
    lines = [
        "# " + "=" * 76,
        "# set_rc.tcl",
        "# Wire and via RC of the estimates, by corner",
        "# " + "=" * 76,
        "",
        "# Generated by scripts/rc_fit.py, so rerun it rather than edit. Fitted",
        "# to the sign-off extraction of each corner on the routed layout" + (f" {layout}," if layout else ""),
        f"# {project_path(def_path)}",
    ]
    for corner, spef in spefs.items():
        lines.append(f"# {corner}: {project_path(spef)}")
    if fallback:
        lines += ["#", f"# {' and '.join(fallback)} carry no routed wire, so they keep the platform's values."]
    lines += [
        "#",
        "# Units are pF and kohm per um. Each corner is set where the session",
        "# defines a scene of its name. A session without such scenes takes",
        "# rc_corner, slow by default.",
        "",
        "# " + "-" * 76,
        "# Values",
        "# " + "-" * 76,
        "",
        "set rc_values {",
    ]
    for corner in corners:
        signal = fits[corner]["signal"]
        lines.append(f"    {corner} {{")
        for layer in WIRE_LAYERS:
            if layer in signal["cap_per_um"] and layer not in fallback:
                cap = signal["cap_per_um"][layer] * 1.0
                res = signal["res_per_um"][layer] * 1e-3
            else:
                cap, res = fallback[layer][corner]
            lines.append(f"        {layer:<5} {{{cap:.5e} {res:.5e}}}")
        for cut in CUT_LAYERS:
            lines.append(f"        {cut:<5} {SIGNOFF_VIA_OHMS[cut] * 1e-3:.5e}")
        wire = fits[corner]["signal_wire"]
        lines.append(f"        signal {{{wire['cap_per_um']['horizontal']:.5e} "
                     f"{wire['res_per_um']['horizontal'] * 1e-3:.5e} "
                     f"{wire['cap_per_um']['vertical']:.5e} {wire['res_per_um']['vertical'] * 1e-3:.5e}}}")
        horizontal, vertical = clock_layers
        clock = fits[corner]["trunk"]
        lines.append(f"        clock  {{{clock['cap_per_um'][horizontal]:.5e} "
                     f"{clock['res_per_um'][horizontal] * 1e-3:.5e} "
                     f"{clock['cap_per_um'][vertical]:.5e} {clock['res_per_um'][vertical] * 1e-3:.5e}}}")
        lines.append("    }")
    lines += [
        "}",
        "",
        "# " + "-" * 76,
        "# Layers, vias and wires",
        "# " + "-" * 76,
        "",
        "proc set_rc_corner {values args} {",
        "    foreach layer {" + " ".join(WIRE_LAYERS) + "} {",
        "        lassign [dict get $values $layer] capacitance resistance",
        "        set_layer_rc {*}$args -layer $layer -capacitance $capacitance -resistance $resistance",
        "    }",
        "    foreach via {" + " ".join(CUT_LAYERS) + "} {",
        "        set_layer_rc {*}$args -via $via -resistance [dict get $values $via]",
        "    }",
        "    # Signal wires take the fit over all signal nets by direction, clock",
        f"    # wires that of the trunks at double width and spacing ({clock_layers[0]} across, {clock_layers[1]} up)",
        "    foreach kind {signal clock} {",
        "        lassign [dict get $values $kind] h_capacitance h_resistance v_capacitance v_resistance",
        "        set_wire_rc {*}$args -$kind -h_capacitance $h_capacitance -h_resistance $h_resistance \\",
        "            -v_capacitance $v_capacitance -v_resistance $v_resistance",
        "    }",
        "}",
        "",
        "set rc_scenes 0",
        "foreach rc_name [dict keys $rc_values] {",
        "    if {[sta::find_scene $rc_name] ne \"NULL\"} {",
        "        set_rc_corner [dict get $rc_values $rc_name] -corner $rc_name",
        "        incr rc_scenes",
        "    }",
        "}",
        "if {$rc_scenes == 0} {",
        "    set_rc_corner [dict get $rc_values [expr {[info exists rc_corner] ? $rc_corner : \"slow\"}]]",
        "}",
        "",
    ]
    with open(path, "w") as channel:
        channel.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE",
                        help="sign-off SPEF of a corner (slow, typical, fast)")
    parser.add_argument("--platform", help="platform setRC.tcl, for its ratio to the sign-off")
    parser.add_argument("--clock-rule", default="clock_trunk", help="non-default rule of the trunks")
    parser.add_argument("--output", required=True, help="set_rc.tcl to write")
    parser.add_argument("--layout", default="", help="name of the routed layout, for the header")
    arguments = parser.parse_args()

    spefs = dict(item.split("=", 1) for item in arguments.spef)
    for corner in spefs:
        if corner not in CORNER_RULES:
            sys.exit(f"rc_fit: unknown corner {corner}")

    nets = read_def(arguments.def_path)
    signal_nets = [net for net in nets.values() if net.use == "SIGNAL"]
    leaf_nets = [net for net in nets.values() if net.use == "CLOCK" and net.rule != arguments.clock_rule]
    trunk_nets = [net for net in nets.values() if net.use == "CLOCK" and net.rule == arguments.clock_rule]
    print(f"rc_fit: {arguments.def_path}: {len(nets)} nets, {len(signal_nets)} signal, "
          f"{len(leaf_nets)} clock at the default rule, {len(trunk_nets)} clock at {arguments.clock_rule}")
    platform = read_platform(arguments.platform)

    # Layers with routed metal in the signal nets are fitted
    totals_length = {layer: sum(net.length[layer] for net in signal_nets) for layer in WIRE_LAYERS}
    signal_layers = [layer for layer in WIRE_LAYERS if totals_length[layer] > 1000.0]
    per_layer = {layer: [layer] for layer in signal_layers}
    fallback = {}
    for layer in WIRE_LAYERS:
        if layer not in signal_layers:
            fallback[layer] = {}
    clock_layers = ("met3", "met4")

    fits = {}
    for corner, spef in spefs.items():
        totals = read_spef(spef)
        leaf_layers = [layer for layer in signal_layers if sum(net.length[layer] for net in leaf_nets) > 500.0]
        trunk_layers = [layer for layer in clock_layers if sum(net.length[layer] for net in trunk_nets) > 100.0]
        fits[corner] = {
            "signal": fit(signal_nets, totals, "signal", per_layer),
            "signal_wire": fit(signal_nets, totals, "signal, by direction", DIRECTIONS),
            "leaf": fit(leaf_nets, totals, "clock, default rule", {layer: [layer] for layer in leaf_layers}),
            "leaf_wire": fit(leaf_nets, totals, "clock, default rule, by direction", DIRECTIONS),
            "trunk": fit(trunk_nets, totals, f"clock, {arguments.clock_rule}",
                         {layer: [layer] for layer in trunk_layers}),
        }

        print(f"\n{corner} ({CORNER_RULES[corner]} rules): {spef}, {len(totals)} nets")
        for key in ("signal", "signal_wire", "leaf", "leaf_wire", "trunk"):
            result = fits[corner][key]
            if result is None:
                print(f" {key}: too few nets to fit")
                continue
            print(f" {result['group']}: {result['nets']} nets of {SHORTEST_NET:g} um or more")
            print("  layer   length um   fF/um   ohm/um")
            for layer in result["layers"]:
                print(f"  {layer:<6} {result['layer_length'][layer]:11.0f}   "
                      f"{result['cap_per_um'][layer] * 1e3:6.4f}  {result['res_per_um'][layer]:7.4f}")
            for line in residuals(result):
                print(line)
            ratio = platform_ratio(result, platform)
            if ratio is not None and key in ("signal", "leaf", "trunk"):
                print(f"  platform values give {ratio:.3f} of this capacitance")

    # Layers the flow leaves unrouted keep the platform's values
    for layer in fallback:
        for corner in spefs:
            capacitance, resistance = platform[layer]
            fallback[layer][corner] = (capacitance, resistance * 1e-3)
        print(f"\nrc_fit: {layer} is not routed ({totals_length[layer]:.0f} um), so it keeps the platform value")

    write_tcl(arguments.output, arguments.def_path, spefs, fits, clock_layers, fallback, arguments.layout)
    print(f"\nrc_fit: wrote {arguments.output}")


if __name__ == "__main__":
    main()
