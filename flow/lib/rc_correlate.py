#!/usr/bin/env python3
"""Correlate the flow's wire estimate with sign-off's extraction.

Reads a routed DEF (wire length per routing layer and via count per cut
layer of every net) and the SPEF that sign-off extracted from the same
database, and fits per-layer resistance and capacitance per micron by least
squares over the nets: capacitance = sum over layers of c * length, and
resistance = sum of r * length plus each via's resistance. Signal and clock
nets (USE CLOCK, wider and spaced by the tree's non-default rules) are fitted
apart. Prints a table against the kit's setRC values and, with --tcl, writes
the fitted values as a set_layer_rc / set_wire_rc script.

usage: rc_correlate.py DEF SPEF [--kit SETRC.tcl] [--tcl OUT.tcl] [--long UM]
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def fail(message):
    sys.exit(f"rc_correlate: {message}")


def via_cut(name):
    m = re.match(r"(?i)via([1-4])", name)
    if not m:
        return None
    return "Via" + m.group(1)


def read_def(path):
    """name -> (use, {layer: um}, {cut: count}, ndr)"""
    nets = {}
    units = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as f:
        in_nets = False
        text = []
        for line in f:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                body = "".join(text)
                text = []
                head = body.split(None, 2)
                if len(head) < 2 or head[0] != "-":
                    fail(f"unparsed net record: {body[:80]!r}")
                name = head[1].replace("\\", "")
                use = "CLOCK" if "+ USE CLOCK" in body else "SIGNAL"
                ndr = "+ NONDEFAULTRULE" in body
                length = dict.fromkeys(LAYERS, 0.0)
                vias = dict.fromkeys(CUTS, 0)
                for stmt in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
                    stmt = stmt.split("+ USE")[0].split("+ NONDEFAULTRULE")[0]
                    tokens = stmt.split()
                    if not tokens:
                        continue
                    layer = tokens[0]
                    if layer not in length and layer not in ("TopMetal1", "TopMetal2"):
                        fail(f"net {name}: unknown layer {layer}")
                    pts = point.findall(stmt)
                    if "RECT" in stmt:
                        continue
                    last = None
                    for xs, ys in pts:
                        if last is None:
                            x, y = float(xs), float(ys)
                        else:
                            x = last[0] if xs == "*" else float(xs)
                            y = last[1] if ys == "*" else float(ys)
                            if layer in length:
                                length[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                        last = (x, y)
                    rest = point.sub(" ", stmt).split()[1:]
                    for token in rest:
                        if token in ("TAPER", "VIRTUAL", "MASK", ";") or token.isdigit():
                            continue
                        cut = via_cut(token)
                        if cut is None:
                            fail(f"net {name}: unknown token {token}")
                        vias[cut] += 1
                nets[name] = (use, length, vias, ndr)
    if units is None or not nets:
        fail(f"{path}: no units or no nets")
    return nets


def read_spef(path):
    """name -> (total capacitance in fF, total resistance in ohm)"""
    names = {}
    result = {}
    c_scale = r_scale = None
    with open(path) as f:
        section = None
        net = None
        cap = res = 0.0
        for line in f:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                else:
                    section = None
            if line.startswith("*D_NET"):
                _, ident, total = line.split()[:3]
                net = names.get(ident, ident).replace("\\", "")
                cap = float(total) * c_scale
                res = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                result[net] = (cap, res * r_scale)
                section = None
            elif section == "res" and line.strip():
                res += float(line.split()[3])
    if not result or c_scale is None or r_scale is None:
        fail(f"{path}: no nets or no units")
    return result


def read_kit(path):
    layer_rc, wire_rc = {}, {}
    with open(path) as f:
        for line in f:
            m = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if m:
                layer_rc[m.group(1)] = (float(m.group(2)), float(m.group(3)))
            m = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
            if m:
                layer_rc[m.group(1)] = (float(m.group(2)), None)
            m = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
            if m:
                wire_rc[m.group(1)] = (float(m.group(2)), float(m.group(3)))
    return layer_rc, wire_rc


def fit(rows, extracted, columns):
    a = np.array(rows)
    b = np.array(extracted)
    x, *_ = np.linalg.lstsq(a, b, rcond=None)
    predicted = a @ x
    error = np.abs(predicted - b) / np.maximum(b, 1e-9)
    return dict(zip(columns, x)), float(np.median(error)), float(np.percentile(error, 90))


def main():
    p = argparse.ArgumentParser()
    p.add_argument("def_file")
    p.add_argument("spef")
    p.add_argument("--kit")
    p.add_argument("--tcl")
    p.add_argument("--long", type=float, default=300.0)
    args = p.parse_args()

    nets = read_def(args.def_file)
    spef = read_spef(args.spef)
    missing = [n for n in nets if n not in spef and sum(nets[n][1].values()) > 0]
    if len(missing) > len(nets) // 100:
        fail(f"{len(missing)} routed nets not in the SPEF, e.g. {missing[:3]}")

    layer_rc, wire_rc = read_kit(args.kit) if args.kit else ({}, {})
    out = {}
    for use in ("SIGNAL", "CLOCK"):
        crow, cval, rrow, rval = [], [], [], []
        share = dict.fromkeys(LAYERS, 0.0)
        for name, (u, length, vias, ndr) in nets.items():
            if u != use or name not in spef:
                continue
            total = sum(length.values())
            if total < 20.0:
                continue
            cap, res = spef[name]
            crow.append([length[l] for l in LAYERS[1:]])
            cval.append(cap)
            rrow.append([length[l] for l in LAYERS[1:]] + [vias[c] for c in CUTS])
            rval.append(res)
            for l in LAYERS:
                share[l] += length[l]
        if len(cval) < 50:
            fail(f"only {len(cval)} {use.lower()} nets of 20 um or more")
        c, cmed, c90 = fit(crow, cval, LAYERS[1:])
        r, rmed, r90 = fit(rrow, rval, LAYERS[1:] + CUTS)
        total = sum(share.values())
        out[use] = (c, r, share, total)
        print(f"{use.lower()} nets of 20 um or more: {len(cval)}, {total / 1e3:.0f} mm of wire; "
              f"fit error median {cmed:.1%} / 90th {c90:.1%} (C), {rmed:.1%} / {r90:.1%} (R)")
        print(f"  {'layer':8} {'share':>6} {'C fF/um':>8} {'kit':>6} {'R ohm/um':>9} {'kit':>6}")
        for l in LAYERS[1:]:
            kr, kc = layer_rc.get(l, (float('nan'), float('nan')))
            print(f"  {l:8} {share[l] / total:6.1%} {c[l]:8.4f} {kc * 1e3:6.4f} {r[l]:9.4f} {kr * 1e3:6.4f}")
        for v in CUTS:
            kr = layer_rc.get(v, (float('nan'), None))[0]
            print(f"  {v:8} {'':6} {'':8} {'':6} {r[v]:9.2f} {kr * 1e3:6.2f}")
        w = {l: share[l] / total for l in LAYERS[1:]}
        cw = sum(c[l] * w[l] for l in w) / sum(w.values())
        rw = sum(r[l] * w[l] for l in w) / sum(w.values())
        kr, kc = wire_rc.get(use.lower(), (float('nan'), float('nan')))
        print(f"  weighted {'':6} {cw:8.4f} {kc * 1e3:6.4f} {rw:9.4f} {kr * 1e3:6.4f}")
        out[use] = (c, r, w, cw, rw)

    # the long nets: extracted against the kit's and the fitted layer values
    print(f"signal nets over {args.long:.0f} um: extracted against layer estimates")
    rows = []
    c = out["SIGNAL"][0]
    for name, (u, length, vias, ndr) in nets.items():
        total = sum(length.values())
        if u != "SIGNAL" or total < args.long or name not in spef:
            continue
        kit = sum(length[l] * layer_rc[l][1] * 1e3 for l in LAYERS[1:]) if layer_rc else float('nan')
        fitted = sum(length[l] * c[l] for l in LAYERS[1:])
        rows.append((total, spef[name][0], kit, fitted))
    if rows:
        a = np.array(rows)
        print(f"  {len(rows)} nets, {a[:, 0].sum() / 1e3:.0f} mm: extracted {a[:, 1].sum() / 1e3:.2f} pF, "
              f"kit layer values {a[:, 2].sum() / 1e3:.2f} pF, fitted {a[:, 3].sum() / 1e3:.2f} pF")

    if args.tcl:
        with open(args.tcl, "w") as f:
            f.write("# Generated by flow/lib/rc_correlate.py from a routed DEF and sign-off's SPEF.\n")
            c, r, w, cw, rw = out["SIGNAL"]
            cc, rc, wc, ccw, rcw = out["CLOCK"]
            if "Metal1" not in layer_rc:
                fail("--tcl needs --kit for the Metal1 and top via values, which no routed net here fits")
            f.write("# Metal1 and the top vias: the kit's values (few signal wires use them)\n")
            f.write(f"set_layer_rc -layer Metal1 -resistance {layer_rc['Metal1'][0]:.5E} -capacitance {layer_rc['Metal1'][1]:.5E}\n")
            for v in ("TopVia1", "TopVia2"):
                f.write(f"set_layer_rc -via {v} -resistance {layer_rc[v][0]:.5E}\n")
            f.write("# Metal2 to Metal5 and Via1 to Via4: fitted\n")
            for l in LAYERS[1:]:
                f.write(f"set_layer_rc -layer {l} -resistance {r[l] / 1e3:.5E} -capacitance {c[l] / 1e3:.5E}\n")
            f.write(f"set_wire_rc -signal -resistance {rw / 1e3:.5E} -capacitance {cw / 1e3:.5E}\n")
            f.write(f"set_wire_rc -clock -resistance {rcw / 1e3:.5E} -capacitance {ccw / 1e3:.5E}\n")
            for v in CUTS:
                f.write(f"set_layer_rc -via {v} -resistance {r[v] / 1e3:.5E}\n")


if __name__ == "__main__":
    main()
