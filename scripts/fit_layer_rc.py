#!/usr/bin/env python3
"""Fit the flow's layer RC to an extraction of a routed database, and write flow/layer_rc.tcl.

The platform's layer RC reads about the fast corner's wires: on the extraction with the kit's max rules at the slow
corner, met1 and met2 have 1.87 times its resistance per micron. Every estimate before extraction (placement,
tree, global route, the routed repair) then sees long nets too fast at the slow corner, where the slew limit is
judged. This script takes a routed DEF and the extractions of the slow and the fast corner of the same database,
fits each layer's resistance and capacitance per micron and each via's resistance by least squares over the nets,
and writes the fitted values for each corner.

    scripts/fit_layer_rc.py ROUTED.def SLOW.spef FAST.spef SOURCE_TEXT > flow/layer_rc.tcl

SOURCE_TEXT names the database and the extraction in the written file's header. The script stops if fewer than
2,000 nets match, or if the fit misses the extracted totals by more than 10% on the median net over 300 um.
"""
import re
import sys

LAYERS = ["met1", "met2", "met3", "met4", "met5"]
VIAS = ["mcon", "via", "via2", "via3", "via4"]
# Vias are named in the DEF by their bottom layer.
VIA_BOTTOM = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+) \( (\d+) (\d+) \S* ?\)(?: \( (\S+) (\S+) \S* ?\))?(?: (\w+))?")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = 1000.0
    nets = {}
    with open(path) as stream:
        in_nets = False
        current = None
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                current = unescape(text.split()[1])
                nets[current] = {"length": [0.0] * len(LAYERS), "vias": [0] * len(VIAS)}
            if current is None:
                continue
            for match in SEGMENT.finditer(text):
                layer, x1, y1, x2, y2, via = match.groups()
                if x2 is not None and layer in LAYERS:
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    length = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
                    nets[current]["length"][LAYERS.index(layer)] += length
                if via and via != "RECT" and layer in VIA_BOTTOM:
                    nets[current]["vias"][VIAS.index(VIA_BOTTOM[layer])] += 1
            if text.endswith(";"):
                current = None
    return nets


def read_spef(path):
    names = {}
    totals = {}
    with open(path) as stream:
        section = None
        current = None
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = unescape(fields[1])
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], unescape(fields[1]))
                totals[current] = [0.0, float(fields[2])]
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                current = None
                continue
            if section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[current][0] += float(fields[3])
    units = {"C": 1e-12, "R": 1.0}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit.upper()]
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                break
    return {name: (r * units["R"], c * units["C"]) for name, (r, c) in totals.items()}


def least_squares(rows, values, columns):
    """Solves the normal equations for the given columns by Gaussian elimination."""
    size = len(columns)
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, value in zip(rows, values):
        picked = [row[j] for j in columns]
        for i in range(size):
            for k in range(size):
                matrix[i][k] += picked[i] * picked[k]
            matrix[i][size] += picked[i] * value
    for i in range(size):
        pivot = max(range(i, size), key=lambda r: abs(matrix[r][i]))
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        if abs(matrix[i][i]) < 1e-30:
            raise SystemExit(f"fit_layer_rc: column {columns[i]} has no data")
        for r in range(size):
            if r != i:
                factor = matrix[r][i] / matrix[i][i]
                for k in range(i, size + 1):
                    matrix[r][k] -= factor * matrix[i][k]
    return {columns[i]: matrix[i][size] / matrix[i][i] for i in range(size)}


def fit(nets, extracted):
    matched = [(name, net) for name, net in nets.items() if name in extracted and sum(net["length"]) > 20.0]
    if len(matched) < 2000:
        raise SystemExit(f"fit_layer_rc: only {len(matched)} routed nets over 20 um match the extraction")
    rows = [net["length"] + net["vias"] for _, net in matched]
    columns = [j for j in range(len(LAYERS) + len(VIAS)) if sum(row[j] for row in rows) > 100.0]
    resistance = least_squares(rows, [extracted[name][0] for name, _ in matched], columns)
    layer_columns = [j for j in columns if j < len(LAYERS)]
    capacitance = least_squares(rows, [extracted[name][1] for name, _ in matched], layer_columns)
    # Median error of the fitted totals on the long nets, which the slew limit binds
    errors = {"R": [], "C": []}
    for (name, net), row in zip(matched, rows):
        if sum(net["length"]) < 300.0:
            continue
        r_fit = sum(resistance[j] * row[j] for j in columns)
        c_fit = sum(capacitance[j] * row[j] for j in layer_columns)
        errors["R"].append(abs(r_fit / extracted[name][0] - 1.0))
        errors["C"].append(abs(c_fit / extracted[name][1] - 1.0))
    medians = {kind: sorted(values)[len(values) // 2] for kind, values in errors.items() if values}
    if len(medians) < 2 or max(medians.values()) > 0.10:
        raise SystemExit(f"fit_layer_rc: median error on long nets {medians} is over 10%")
    return resistance, capacitance, len(matched), len(errors["R"]), medians


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    def_path, slow_path, fast_path, source = sys.argv[1:]
    nets = read_def(def_path)
    fits = {}
    for corner, path in (("fast", fast_path), ("slow", slow_path)):
        fits[corner] = fit(nets, read_spef(path))
    out = sys.stdout
    out.write("# LAYER RC OF THE FLOW'S ESTIMATES\n")
    out.write("# Generated by scripts/fit_layer_rc.py, do not edit. Source: " + source + "\n")
    out.write("# Resistance in kohm/um and kohm a cut, capacitance in pF/um (ground and coupling), fitted by least\n")
    out.write("# squares over the routed nets of each corner's extraction. li1 keeps the platform's value, since the\n")
    out.write("# router leaves almost no li1 wire to fit.\n")
    for corner in ("fast", "slow"):
        _, _, count, long_count, medians = fits[corner]
        out.write(f"# {corner}: {count} nets, median error on {long_count} nets over 300 um: "
                  f"R {medians['R'] * 100:.1f}%, C {medians['C'] * 100:.1f}%\n")
    out.write("# A session with one corner takes the slow corner's values, which are written last.\n")
    out.write('set layer_rc_fast [expr {"fast" in [sta::scenes] ? "fast" : [lindex [sta::scenes] 0]}]\n')
    out.write('set layer_rc_slow [expr {"slow" in [sta::scenes] ? "slow" : [lindex [sta::scenes] 0]}]\n')
    for corner in ("fast", "slow"):
        resistance, capacitance = fits[corner][:2]
        variable = f"$layer_rc_{corner}"
        out.write(f"# {corner} corner\n")
        out.write(f"set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02 -corner {variable}\n")
        for j, layer in enumerate(LAYERS):
            if j in capacitance and j in resistance:
                out.write(f"set_layer_rc -layer {layer} -capacitance {capacitance[j] * 1e12:.5e} "
                          f"-resistance {resistance[j] / 1e3:.5e} -corner {variable}\n")
        for j, via in enumerate(VIAS):
            column = len(LAYERS) + j
            if column in resistance:
                out.write(f"set_layer_rc -via {via} -resistance {max(resistance[column], 0.0) / 1e3:.5e} "
                          f"-corner {variable}\n")
        out.write(f"set_wire_rc -signal -layer met1 -corner {variable}\n")
        out.write(f"set_wire_rc -clock -layer met3 -corner {variable}\n")


if __name__ == "__main__":
    main()
