#!/usr/bin/env python3
"""Reset structure check of a flat gate-level netlist of bfi.

Every flop must take its reset pin from the output of a reset synchronizer of
its own clock domain, and the synchronizer flops themselves must not be reset
by the raw reset port.  Any flop that a raw reset port reaches through its reset
pin is listed, because its assertion would be asynchronous to the logic it
feeds: a macro pin or the other domain.
"""

import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)")
RESET_PORTS = {"core_rst_n": "core_clk", "axi_rst_n": "axi_clk"}
SYNCHRONIZERS = {
    "u_core_reset_sync": "core_clk",
    "u_axi_reset_sync": "axi_clk",
    "u_core_reset_axi_sync": "axi_clk",
}

# The input writer's event toggles are core_clk flops cleared by the AXI reset,
# with the STATUS bits that they set, so that a core reset is no event.
EVENT_TOGGLE = re.compile(r"^\\?u_input_writer[./](overrun|tag_error)_toggle\b")
EVENT_TOGGLE_RESET = "u_axi_reset_sync"


def parse(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\(", text)
    if "bfi" not in modules:
        raise SystemExit(f"error: no module bfi in {path}")
    body = text.split("module bfi", 1)[1].split("endmodule", 1)[0]
    driver = {}
    cells = {}
    for lhs, rhs in re.findall(r"assign\s+(.+?)\s*=\s*(.+?)\s*;", body):
        driver[lhs.strip()] = ("assign", rhs.strip(), None)
    instance = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
    for cell, name, pins in instance.findall(body):
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins.strip(), re.S):
            connections[pin] = net.strip()
        name = name.strip()
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in ("Q", "Q_N", "X", "Y", "GCLK", "A_DOUT") or pin.startswith("A_DOUT"):
                driver[net] = ("cell", name, pin)
    if not cells:
        raise SystemExit(f"error: no cell instances read from {path}")
    return cells, driver


def trace(net, cells, driver, through_gates):
    """Follow a net back through buffers (and clock gates) to its source."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in driver:
            return ("port", net)
        kind, source, pin = driver[net]
        if kind == "assign":
            net = source
            continue
        cell, connections = cells[source]
        if BUFFER.match(cell) and "A" in connections:
            net = connections["A"]
            continue
        if through_gates and CLOCK_GATE.match(cell):
            net = connections["CLK"]
            continue
        return ("cell", source)
    return ("loop", net)


def owner(instance):
    name = instance.lstrip("\\")
    for prefix, clock in SYNCHRONIZERS.items():
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return prefix, clock
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells, driver = parse(args.netlist)

    flops = [name for name, (cell, _) in cells.items() if FLOP.match(cell)]
    if not flops:
        raise SystemExit("error: no flops found")
    failures = []
    counts = {}
    for name in flops:
        cell, connections = cells[name]
        if "RESET_B" not in connections or "CLK" not in connections:
            failures.append(f"{name}: flop without RESET_B or CLK pin")
            continue
        clock = trace(connections["CLK"], cells, driver, True)
        clock_name = clock[1] if clock[0] == "port" else None
        reset_net = connections["RESET_B"]
        sync_name, _ = owner(name)
        if sync_name:
            if trace(reset_net, cells, driver, False) != ("port", "1'h1") and reset_net not in ("1'h1", "1'b1"):
                source = trace(reset_net, cells, driver, False)
                if source[0] == "port" and source[1] in RESET_PORTS:
                    failures.append(f"{name}: synchronizer stage reset by the raw port {source[1]}")
            counts["synchronizer stages"] = counts.get("synchronizer stages", 0) + 1
            continue
        if reset_net in ("1'h1", "1'b1"):
            failures.append(f"{name}: functional flop without reset")
            continue
        source = trace(reset_net, cells, driver, False)
        if source[0] == "port":
            failures.append(f"{name}: reset pin reached by port {source[1]} without a synchronizer")
            continue
        if source[0] == "loop":
            failures.append(f"{name}: reset net loops at {source[1]}")
            continue
        sync_name, sync_clock = owner(source[1])
        if sync_name is None:
            failures.append(f"{name}: reset from {source[1]}, not a reset synchronizer")
            continue
        if EVENT_TOGGLE.match(name):
            if sync_name != EVENT_TOGGLE_RESET or clock_name != "core_clk":
                failures.append(f"{name}: event toggle clocked by {clock_name}, reset by {sync_name}, "
                                f"not core_clk and {EVENT_TOGGLE_RESET}")
                continue
            counts["event toggles"] = counts.get("event toggles", 0) + 1
            continue
        if clock_name != sync_clock:
            failures.append(f"{name}: clocked by {clock_name}, reset by {sync_name} of {sync_clock}")
            continue
        counts[sync_name] = counts.get(sync_name, 0) + 1

    print(f"flops read: {len(flops)}")
    for key in sorted(counts):
        print(f"  {key}: {counts[key]}")
    for line in failures[:50]:
        print(f"FAIL {line}")
    if len(failures) > 50:
        print(f"FAIL ... {len(failures) - 50} more")
    print("reset structure: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
