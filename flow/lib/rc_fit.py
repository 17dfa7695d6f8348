#!/usr/bin/env python3
"""WIRE RC CALIBRATION AGAINST EXTRACTION

Reads a routed DEF and the SPEF extracted from it (nominal corner), measures each signal net's routed length per
routing layer and its vias per cut layer, and fits, by non-negative least squares over the nets of at least 50 um,
one capacitance per unit length for each layer (against the SPEF's total net capacitance, coupling included) and one
resistance per unit length for each layer and per via (against the sum of the net's resistors). Writes a Tcl table
(pF/um, kohm/um and kohm, the Liberty units of the kit) that flow/lib/rc_table.tcl applies at each corner in place of
the platform's correlation values, so that the global route's parasitic estimate follows the extraction.

Usage: rc_fit.py ROUTED.def ROUTED.spef OUT.tcl LABEL
LABEL names the run the table comes from and goes into the table's header.
"""
import re, sys, collections
import numpy as np

def def_lengths(path):
    nets = {}
    dbu = 1000.0
    in_nets = False
    name = None
    with open(path) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            s = line.strip()
            if s.startswith("- "):
                name = s.split()[1].replace("\\", "")
                nets[name] = collections.Counter()
                continue
            m = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", s)
            if not m or name is None:
                continue
            layer, rest = m.group(1), m.group(2)
            rest = re.sub(r"RECT \([^)]*\)", "", rest)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            x = y = None
            pts = []
            for px, py in points:
                x = x if px == "*" else float(px)
                y = y if py == "*" else float(py)
                pts.append((x, y))
            for (x0, y0), (x1, y1) in zip(pts, pts[1:]):
                nets[name][layer] += (abs(x1 - x0) + abs(y1 - y0)) / dbu
            tail = rest.split(")")[-1].replace(";", "").split()
            for token in tail:
                if re.match(r"^[A-Za-z]", token):
                    nets[name]["via:" + layer] += 1
    return nets

def spef_totals(path):
    names, cap, res = {}, {}, collections.Counter()
    scale = 1.0
    current = None
    section = None
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                scale = float(line.split()[1]) * {"PF": 1.0, "FF": 1e-3}[line.split()[2]]
            elif line.startswith("*D_NET"):
                parts = line.split()
                current = names.get(parts[1], parts[1]).replace("\\", "")
                cap[current] = float(parts[2]) * scale
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "res":
                parts = line.split()
                if len(parts) == 4:
                    res[current] += float(parts[3])
            elif line.startswith("*") and current is None:
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
    return cap, res

def fit(rows, targets, columns):
    a = np.array(rows)
    b = np.array(targets)
    active = list(range(len(columns)))
    while True:
        sol, *_ = np.linalg.lstsq(a[:, active], b, rcond=None)
        if (sol >= 0).all():
            break
        active.pop(int(np.argmin(sol)))
    coef = np.zeros(len(columns))
    coef[active] = sol
    return coef

def main(def_path, spef_path, min_length=50.0):
    lengths = def_lengths(def_path)
    cap, res = spef_totals(spef_path)
    layers = sorted({k for n in lengths.values() for k in n if not k.startswith("via:")})
    vias = sorted({k for n in lengths.values() for k in n if k.startswith("via:")})
    rows_c, t_c, rows_r, t_r = [], [], [], []
    for net, lens in lengths.items():
        total = sum(v for k, v in lens.items() if not k.startswith("via:"))
        if net not in cap or total < min_length:
            continue
        rows_c.append([lens.get(l, 0.0) for l in layers])
        t_c.append(cap[net])
        rows_r.append([lens.get(l, 0.0) for l in layers] + [lens.get(v, 0) for v in vias])
        t_r.append(res[net])
    if len(rows_c) < 100:
        sys.exit(f"rc_fit: only {len(rows_c)} routed nets of {min_length} um or more matched the SPEF")
    c = fit(rows_c, t_c, layers)
    r = fit(rows_r, t_r, layers + vias)
    pred = np.array(rows_c) @ c
    err = (pred - np.array(t_c)) / np.array(t_c)
    report = [f"nets fitted: {len(rows_c)} (routed length of {min_length:.0f} um or more)",
              f"capacitance: median error {np.median(err) * 100:.1f}%, 90% of nets within "
              f"{np.percentile(abs(err), 90) * 100:.1f}%"]
    for i, (l, cc, rr) in enumerate(zip(layers, c, r)):
        report.append(f"{l:10s} C {cc * 1e3:.4f} fF/um  R {rr:.4f} ohm/um  length {sum(x[i] for x in rows_c):.0f} um")
    for v, rr in zip(vias, r[len(layers):]):
        report.append(f"{v:14s} R {rr:.3f} ohm a via")
    for line in report:
        print(line)
    if np.percentile(abs(err), 90) > 0.5:
        sys.exit("rc_fit: the fit misses over 10% of the nets by more than half; DEF and SPEF may not belong together")
    if not (c > 0).all():
        sys.exit("rc_fit: a layer got no capacitance; the fit is not usable")
    return layers, c, r, vias, report

CUT_ABOVE = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4", "Metal5": "TopVia1",
             "TopMetal1": "TopVia2"}

def write_table(path, label, layers, c, r, vias, report):
    with open(path, "w") as out:
        out.write("# WIRE RC TABLE, generated by flow/lib/rc_fit.py (make rc-calibration); do not edit.\n")
        out.write(f"# Fitted to {label}.\n")
        for line in report:
            out.write(f"# {line}\n")
        out.write("set ::rc_table_layers {\n")
        for layer, cc, rr in zip(layers, c, r):
            out.write(f"  {layer} {{{cc:.5e} {rr * 1e-3:.5e}}}\n")
        out.write("}\nset ::rc_table_vias {\n")
        for via, rr in zip(vias, r[len(layers):]):
            cut = CUT_ABOVE.get(via.split(":", 1)[1])
            if cut is None:
                sys.exit(f"rc_fit: no cut layer above {via}")
            out.write(f"  {cut} {rr * 1e-3:.5e}\n")
        out.write("}\n")

if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    layers, c, r, vias, report = main(sys.argv[1], sys.argv[2])
    write_table(sys.argv[3], sys.argv[4], layers, c, r, vias, report)
