#!/usr/bin/env python3
"""Name the pin behind each gate of an antenna deck's report.

    python3 scripts/antenna_match.py REPORT.lyrdb CHECK_ANTENNAS.log

REPORT.lyrdb is a report of the kit's antenna deck (or of its stricter copy,
make antenna-deck ANTENNA_STRICT=1). Each marker is a gate polygon with the
deck's ratio of each layer's area to the gate's area (values m1_ratio,
m2_ratio, ... and the cumulative sums sum_m1_*). A gate is reported under
several rules; it is listed once, with its largest cumulative sum.

CHECK_ANTENNAS.log is the output of OpenROAD's 'check_antennas -net NET
-verbose' on the nets to look among (make -C flow macro-antenna-log writes it
for every SRAM input net). For each pin it gives the partial area ratio of
each layer.

The log may also give each macro's outline ('Macro: NAME XMIN YMIN XMAX YMAX',
in um); a gate inside a macro is then matched only among that macro's pins.
A gate matches a pin when, on every layer from Metal3 up where the deck gives
a ratio over 1, the router's partial ratio of that pin is within 0.15 of the
deck's. Metal1 and Metal2 are left out of the comparison: the deck counts the
macro's own metal behind the pin there, which the router does not. A gate
that matches no pin, or more than one, is listed as such.

Prints one line a gate, then 'antenna_match: PASS' when every gate matched
exactly one pin, or 'antenna_match: FAIL' (exit 1) when any did not, or
when either file cannot be read or holds nothing to match.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = {"m3": "Metal3", "m4": "Metal4", "m5": "Metal5", "tm1": "TopMetal1", "tm2": "TopMetal2"}
TOLERANCE = 0.15


def deck_gates(path):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        raise ValueError(f"{path} is not a report database with an items list")
    gates = {}
    for item in items.findall("item"):
        values = [value.text or "" for value in item.find("values").findall("value")]
        shape = next((v for v in values if v.startswith(("polygon:", "box:"))), None)
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if shape is None or not ratios:
            raise ValueError(f"{path}: a marker without a shape or ratios: {values[:2]}")
        worst = max((v for k, v in ratios.items() if k.startswith("sum_")), default=0.0)
        if shape not in gates or worst > gates[shape][0]:
            gates[shape] = (worst, ratios)
    return gates


def router_pins(path):
    pins = {}
    macros = {}
    positions = {}
    net = pin = layer = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"Macro: (\S+) (\S+) (\S+) (\S+) (\S+)\s*$", line)
            if match:
                macros[match.group(1)] = tuple(float(v) for v in match.groups()[1:])
                continue
            match = re.match(r"Position: (\S+) (\S+) (\S+)\s*$", line)
            if match:
                positions[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                continue
            match = re.match(r"Net: (\S+)", line)
            if match:
                net, pin, layer = match.group(1), None, None
                continue
            match = re.match(r"\s+Pin:\s+(\S+)", line)
            if match:
                pin = match.group(1)
                pins[(net, pin)] = {}
                continue
            match = re.match(r"\s+Layer: (\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s+Partial area ratio:\s+(\S+)", line)
            if match and pin and layer and layer not in pins[(net, pin)]:
                # the first partial ratio of a layer is the gate-area one
                pins[(net, pin)][layer] = float(match.group(1))
    return pins, macros, positions


def inside(shape, macros):
    """The macro whose outline holds the shape's first point, or None."""
    match = re.match(r"\w+: \(([-\d.]+),([-\d.]+)", shape)
    if not match:
        return None
    x, y = float(match.group(1)), float(match.group(2))
    for name, (x0, y0, x1, y1) in macros.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return None


def metal2_match(shape, deck_m2, macro, pins, positions):
    """The pin of a gate whose driver joins on Metal3, or None."""
    match = re.match(r"\w+: \(([-\d.]+),", shape)
    if macro is None or not match:
        return None
    x = float(match.group(1))
    best = None
    for (net, pin), layers in pins.items():
        if not pin.startswith(macro + "/") or pin not in positions:
            continue
        distance = abs(positions[pin][0] - x)
        if best is None or distance < best[0]:
            best = (distance, net, pin, layers.get("Metal2", 0.0))
    if best is None or best[0] > 2.0 or not 0 <= deck_m2 - best[3] <= 75:
        return None
    return best[1], best[2], f"deck {deck_m2:.1f}, router {best[3]:.1f}, {best[0]:.2f} um in x"


def main():
    if len(sys.argv) != 3:
        print("antenna_match: FAIL usage: antenna_match.py REPORT.lyrdb CHECK_ANTENNAS.log")
        return 1
    try:
        gates = deck_gates(sys.argv[1])
        pins, macros, positions = router_pins(sys.argv[2])
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"antenna_match: FAIL {error}")
        return 1
    if not gates or not pins:
        print(f"antenna_match: FAIL {len(gates)} gates and {len(pins)} pins: nothing to match")
        return 1
    failed = 0
    for shape, (worst, ratios) in sorted(gates.items(), key=lambda item: -item[1][0]):
        wanted = {LAYERS[k[:-6]]: v for k, v in ratios.items()
                  if k.endswith("_ratio") and k[:-6] in LAYERS and v > 1}
        macro = inside(shape, macros)
        if not wanted:
            found = metal2_match(shape, ratios.get("m2_ratio", 0.0), macro, pins, positions)
            if found:
                print(f"{worst:7.1f} {shape}: {found[1]} on {found[0]} (Metal2 by position, {found[2]})")
            else:
                print(f"{worst:7.1f} {shape}: no pin matches on Metal2 by position")
                failed += 1
            continue
        found = [(net, pin) for (net, pin), layers in pins.items()
                 if (macro is None or pin.startswith(macro + "/")) and all(abs(layers.get(layer, 0.0) - value) <= TOLERANCE for layer, value in wanted.items())]
        text = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(wanted.items()))
        if len(found) == 1:
            print(f"{worst:7.1f} {shape}: {found[0][1]} on {found[0][0]} ({text})")
        else:
            print(f"{worst:7.1f} {shape}: {len(found)} pins match ({text}) {found[:4]}")
            failed += 1
    print(f"antenna_match: {len(gates)} gates, {len(gates) - failed} matched to one pin")
    print("antenna_match: FAIL" if failed else "antenna_match: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
