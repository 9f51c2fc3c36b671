#!/usr/bin/env python3
"""Copy of an SRAM's LEF whose input gate areas carry the SRAM's own metal.

    python3 lib/macro_lef.py KIT.lef TECH.lef OUT.lef

The kit gives each input pin's own metal as ANTENNAPARTIALMETALAREA and
ANTENNAMAXAREACAR, which OpenROAD's check_antennas and repair_antennas do not
read, so they judge the block's wire alone; they do read ANTENNAGATEAREA.
With the pin's own cumulative ratio r and the technology's cumulative limit
L, a gate area scaled by (L - r) / L puts a net over L in the router's count
exactly when the block's wire and the SRAM's metal together are over L,
whatever other gates share the net. Away from the limit the router's ratios
read high, and a ratio margin given to repair_antennas shrinks by the same
factor.

A pin whose gate joins it only through a layer above the pin's own has its
gate area and ratio given on that layer. The kit's deck never counts such a
pin's lower metal, and the router, which counts the block's, reads a little
high there.
"""
import re
import sys


def fail(message):
    sys.exit(f"macro_lef: FAIL {message}")


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.readlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")


def cumulative_limit(tech_path):
    limits = {}
    layer = kind = None
    for line in read_lines(tech_path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer, kind = words[1], None
        elif words[:1] == ["TYPE"] and layer:
            kind = words[1]
        elif words[:1] == ["ANTENNACUMAREARATIO"] and kind == "ROUTING":
            limits[layer] = float(words[1])
    if not limits:
        fail(f"{tech_path} gives no cumulative area ratio on a routing layer")
    if len(set(limits.values())) != 1:
        fail(f"the routing layers' cumulative limits differ: {limits}")
    return next(iter(limits.values()))


def scale_pins(lines, limit):
    out = list(lines)
    pins = []
    pin = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, direction, gates, cars, ports, layer = words[1], None, {}, {}, {}, None
            continue
        if pin is None:
            continue
        if words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            ports[layer] = ports.get(layer, 0.0) + abs(x1 - x0) * abs(y1 - y0)
        elif words[:1] == ["ANTENNAGATEAREA"]:
            gates[words[3]] = (float(words[1]), index)
        elif words[:1] == ["ANTENNAMAXAREACAR"]:
            cars[words[3]] = float(words[1])
        elif words[:2] == ["END", pin]:
            if direction == "INPUT":
                pins.append(scale_pin(pin, gates, cars, ports, limit, out))
            pin = None
    return out, pins


# The kit's ratio leaves out the pin's own shape, which the router does not
# count either. One factor serves every gate area of a pin, from its worst
# layer, so that the router's sum over them scales alike.
def scale_pin(pin, gates, cars, ports, limit, out):
    if not gates or set(gates) != set(cars):
        fail(f"input {pin} lacks a gate area or a cumulative ratio on one of its layers")
    own = max(cars[layer] + ports.get(layer, 0.0) / gate for layer, (gate, _) in gates.items())
    if own >= limit:
        fail(f"input {pin} has a cumulative ratio of {own:.2f} of its own, at or over {limit:g}")
    factor = (limit - own) / limit
    for layer, (gate, index) in gates.items():
        out[index] = re.sub(r"ANTENNAGATEAREA\s+\S+", f"ANTENNAGATEAREA {gate * factor:.6f}", out[index])
    return pin, own, factor


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: macro_lef.py KIT.lef TECH.lef OUT.lef")
    kit, tech, target = sys.argv[1:]
    limit = cumulative_limit(tech)
    out, pins = scale_pins(read_lines(kit), limit)
    if not pins:
        fail(f"{kit} has no input pin")
    with open(target, "w") as stream:
        stream.writelines(out)
    for name, own, factor in pins:
        if name.startswith("A_ADDR[") or name in ("A_DIN[0]", "A_BM[0]", "A_CLK"):
            print(f"macro_lef: {name} own ratio {own:.2f}, gate area times {factor:.4f}")
    ratios = sorted(own for _, own, _ in pins)
    print(f"macro_lef: {len(pins)} input pins, own ratio {ratios[0]:.2f} to {ratios[-1]:.2f} against {limit:g}")


if __name__ == "__main__":
    main()
