import argparse
import collections
import json
import sys

UNITS = [
    ("bfi_axi_regs", "u_axi_regs", ["u_axi_regs."]),
    ("bfi_input_writer", "u_input_writer", ["u_input_writer."]),
    ("bfi_scheduler", "u_scheduler", ["u_scheduler."]),
    ("bfi_butterfly", "g_unit[0].u_butterfly", ["g_unit[0].u_butterfly."]),
    ("bfi_butterfly", "g_unit[1].u_butterfly", ["g_unit[1].u_butterfly."]),
    ("bfi_mf_multiplier", "u_mf_multiplier", ["u_mf_multiplier."]),
    ("bfi_coef_fetch", "u_coef_fetch", ["u_coef_fetch."]),
    ("bfi_beam_reader", "u_beam_reader", ["u_beam_reader."]),
    ("bfi_sram_512x64", "u_overlap, u_coef, u_spectra_*", ["u_overlap.", "u_coef.", "u_spectra_"]),
    ("bfi", "top level, reset synchronizers", ["u_core_reset_sync.", "u_axi_reset_sync.", "u_core_reset_axi_sync."]),
]
TOP = len(UNITS) - 1

INSTANCE_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
TOTAL_LIMIT_PCT = 1.0
AGREEMENT_LIMIT_PCT = 0.1

TREE_RULE = ("A clock tree cell is shared among the units in proportion to the register and macro "
             "clock pins below it, and a dummy load that the tree builder added takes the share of its driver.")
LOGIC_RULE = ("Every other cell, and each register that synthesis renamed, is shared in proportion to the "
              "registers its output reaches through logic (the enable of a clock gate reaching the registers "
              "behind the gate), a renamed register going whole to its largest share, while a cell that "
              "reaches no register goes to top-level logic if it reaches a macro input (the bank selects of "
              "bfi.sv) and otherwise to the registers that drive it, or to top-level logic if none does.")


def fail(message):
    print(f"power_table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_file(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        fail(f"{path} line {line_number}: '{text}' is not a number")


def read_instances(path):
    lines = read_file(path)
    if not lines or lines[0] != INSTANCE_HEADER:
        fail(f"{path} does not start with the header of sign-off's instances.tsv")
    instances = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {line_number}: {len(fields)} fields, not 6")
        name, cell = fields[:2]
        if name in instances:
            fail(f"{path} line {line_number}: {name} is listed twice")
        internal, switching, leakage, total = (number(field, path, line_number) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
            fail(f"{path} line {line_number}: the parts of {name} do not add up to its total")
        instances[name] = (cell, internal, switching, leakage)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    power = report.get("checks", {}).get("power")
    if not power:
        fail(f"{path} has no power check")
    if power.get("status") != "pass":
        fail(f"{path}: sign-off's power check did not pass ({power.get('status')})")
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    run = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if run is None:
        fail(f"{path}: the power check has no item 'total'")
    return figures, run


def read_split(path):
    lines = read_file(path)
    cells = {}
    pins = []
    ports = []
    ended = None
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if ended is not None:
            fail(f"{path} line {line_number}: text after the end line")
        if kind == "I" and len(fields) == 7:
            name, cell = fields[1:3]
            internal, switching, leakage = (number(field, path, line_number) for field in fields[3:6])
            clock = number(fields[6], path, line_number) if fields[6] else None
            cells[name] = (cell, internal, switching, leakage, clock)
        elif kind == "P" and len(fields) == 5:
            pins.append(tuple(fields[1:]))
        elif kind == "T" and len(fields) == 4:
            ports.append(tuple(fields[1:]))
        elif kind == "END" and len(fields) == 2:
            ended = int(number(fields[1], path, line_number))
        else:
            fail(f"{path} line {line_number}: cannot read '{line[:80]}'")
    if ended is None:
        fail(f"{path} has no end line, so it was cut short")
    if ended != len(cells):
        fail(f"{path} ends with {ended} instances but lists {len(cells)}")
    return cells, pins, ports


def unit_of_name(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


def kind_of(cell, clock):
    if clock is not None:
        return "register"
    if not cell.startswith("sg13g2_"):
        return "macro"
    if cell.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
        return "gate"
    if cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
        return "repeater"
    if cell.startswith("sg13g2_antennanp"):
        return "diode"
    if cell.startswith("sg13g2_fill_"):
        return "fill"
    return "logic"


def agree(instances, split):
    if instances.keys() != split.keys():
        only_signoff = sorted(instances.keys() - split.keys())
        only_split = sorted(split.keys() - instances.keys())
        fail(f"the split and instances.tsv name different instances ({len(only_signoff)} only in "
             f"instances.tsv, e.g. {only_signoff[:2]}; {len(only_split)} only in the split, e.g. {only_split[:2]})")
    total = sum(sum(parts[1:]) for parts in instances.values())
    spread = 0.0
    worst = (0.0, "")
    for name, (cell, *parts) in instances.items():
        mine = split[name]
        if mine[0] != cell:
            fail(f"{name} is a {cell} in instances.tsv and a {mine[0]} in the split")
        difference = sum(abs(a - b) for a, b in zip(parts, mine[1:4]))
        spread += difference
        worst = max(worst, (difference, name))
    percent = 100.0 * spread / total
    line = (f"split against instances.tsv: {len(instances):,} instances, summed difference "
            f"{spread * 1e6:.3f} uW ({percent:.4f}%), largest {worst[0] * 1e6:.3f} uW"
            + (f" at {worst[1]}" if worst[0] > 0 else ""))
    if percent > AGREEMENT_LIMIT_PCT:
        fail(line + f", over {AGREEMENT_LIMIT_PCT}%")
    return line


def build_graph(cells, pins, ports):
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, pin, direction, net in pins:
        if name not in cells:
            fail(f"the split connects pin {pin} of {name}, which it does not list")
        if direction == "OUTPUT":
            if net in drivers:
                fail(f"net {net} has two drivers, {drivers[net]} and {name}/{pin}")
            drivers[net] = (name, pin)
            outputs[name].append(net)
        else:
            loads[net].append((name, pin))
            inputs[name].append((pin, net))
    port_nets = {}
    for port, direction, net in ports:
        port_nets[port] = (direction, net)
        if direction == "INPUT":
            drivers.setdefault(net, (None, port))
        else:
            loads[net].append((None, port))
    return drivers, loads, inputs, outputs, port_nets


def trace_clocks(clock_ports, cells, kinds, loads, outputs, port_nets):
    # clock trees from the ports
    tree = {}
    sinks = {}
    stack = []
    for port in clock_ports:
        if port not in port_nets or port_nets[port][0] != "INPUT":
            fail(f"the split has no input port {port}")
        stack.append((port_nets[port][1], port, None, None))
    seen_nets = set()
    while stack:
        net, root, gate, parent = stack.pop()
        if net in seen_nets:
            fail(f"clock net {net} is reached twice")
        seen_nets.add(net)
        for name, pin in loads[net]:
            if name is None:
                fail(f"clock net {net} reaches the port {pin}")
            kind = kinds[name]
            if kind == "register" and pin == "CLK":
                sinks[name] = (root, gate, parent)
            elif kind == "macro":
                sinks[name] = (root, gate, parent)
            elif (kind == "repeater" and pin == "A") or (kind == "gate" and pin == "CLK"):
                tree[name] = (root, parent)
                for output in outputs[name]:
                    stack.append((output, root, name if kind == "gate" else gate, name))
            elif kind == "diode":
                continue
            else:
                fail(f"clock net {net} reaches pin {pin} of {name} ({cells[name][0]}), "
                     "which is neither a tree cell nor a clock pin")
    for name, kind in kinds.items():
        if kind == "register" and name not in sinks:
            fail(f"register {name} has no clock from {', '.join(clock_ports)}")
        if kind == "gate" and name not in tree:
            fail(f"clock gate {name} is not on a clock tree")
    return tree, sinks


def evaluate(roots, children, combine):
    value = {}
    for root in roots:
        if root in value:
            continue
        stack = [(root, iter(children(root)))]
        open_nodes = {root}
        while stack:
            node, pending = stack[-1]
            for child in pending:
                if child in value:
                    continue
                if child in open_nodes:
                    fail(f"a loop of logic runs through {child}")
                open_nodes.add(child)
                stack.append((child, iter(children(child))))
                break
            else:
                stack.pop()
                open_nodes.discard(node)
                value[node] = combine(node, value)
    return value


def one_unit(index):
    return [1.0 if position == index else 0.0 for position in range(len(UNITS))]


def shares_of(mask, unit_masks):
    counts = [(mask & unit_mask).bit_count() for unit_mask in unit_masks]
    return [count / sum(counts) for count in counts]


def groups_internal(groups):
    return sum(pair[0] for column, pair in groups.items() if column != "leakage")


def milliwatts(value, width=9):
    return f"{value * 1e3:{width}.3f}"


def mean_uw(values):
    return f"{1e6 * sum(values) / len(values):.3f}" if values else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--split", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--command", required=True)
    options = parser.parse_args()

    instances = read_instances(options.instances)
    figures, run = read_report(options.report)
    split, pins, ports = read_split(options.split)
    agreement = agree(instances, split)

    kinds = {name: kind_of(cell, clock) for name, (cell, _, _, _, clock) in split.items()}
    drivers, loads, inputs, outputs, port_nets = build_graph(split, pins, ports)
    tree, sinks = trace_clocks(options.clock, split, kinds, loads, outputs, port_nets)
    gates = {name for name in tree if kinds[name] == "gate"}
    for name in tree:
        kinds[name] = "tree"

    # registers by name
    registers = [name for name, kind in kinds.items() if kind == "register"]
    bit = {name: 1 << index for index, name in enumerate(registers)}
    unit = {name: unit_of_name(name) for name in registers}
    unit_masks = [0] * len(UNITS)
    for name in registers:
        if unit[name] is not None:
            unit_masks[unit[name]] |= bit[name]

    # registers behind each clock gate
    gate_mask = dict.fromkeys(gates, 0)
    for name, (_, gate, _) in sinks.items():
        if kinds[name] != "register":
            continue
        node = gate
        while node is not None:
            if node in gate_mask:
                gate_mask[node] |= bit[name]
            node = tree[node][1]

    # registers reached forward through logic, and registers driving backward
    def fanout(name):
        return [load for net in outputs[name] for load, _ in loads[net]
                if load is not None and kinds[load] in ("logic", "repeater")]

    def forward(name, reach):
        mask, macro = 0, False
        for net in outputs[name]:
            for load, pin in loads[net]:
                if load is None or kinds[load] == "diode":
                    continue
                kind = kinds[load]
                if kind == "register" and pin != "CLK":
                    mask |= bit[load]
                elif kind == "macro":
                    macro = True
                elif load in gate_mask and pin != "CLK":
                    mask |= gate_mask[load]
                elif kind in ("logic", "repeater"):
                    mask |= reach[load][0]
                    macro = macro or reach[load][1]
                else:
                    fail(f"{name} drives pin {pin} of {load}, a clock tree cell or clock pin")
        return mask, macro

    def fanin(name):
        return [drivers[net][0] for _, net in inputs[name]
                if drivers.get(net, (None,))[0] is not None and kinds[drivers[net][0]] in ("logic", "repeater")]

    def backward(name, driven):
        mask = 0
        for _, net in inputs[name]:
            driver = drivers.get(net, (None,))[0]
            if driver is None:
                continue
            if kinds[driver] == "register":
                mask |= bit[driver]
            elif kinds[driver] in ("logic", "repeater"):
                mask |= driven[driver]
        return mask

    others = [name for name, kind in kinds.items() if kind in ("logic", "repeater", "diode")]
    reach = evaluate(others, fanout, forward)
    renamed = [name for name in registers if unit[name] is None]
    driven = evaluate(others + renamed, fanin, backward)

    # renamed registers go whole to their largest share
    for name in renamed:
        mask = forward(name, reach)[0] & ~bit[name]
        if not any(mask & unit_mask for unit_mask in unit_masks):
            mask = driven[name] & ~bit[name]
        counts = [(mask & unit_mask).bit_count() for unit_mask in unit_masks]
        unit[name] = counts.index(max(counts)) if any(counts) else TOP
    for name in renamed:
        unit_masks[unit[name]] |= bit[name]

    # shares among the units
    share = {name: one_unit(unit[name]) for name in registers}
    for name, kind in kinds.items():
        if kind == "macro":
            index = unit_of_name(name)
            share[name] = one_unit(TOP if index is None else index)
    below = collections.defaultdict(lambda: [0] * len(UNITS))
    for name, (_, _, parent) in sinks.items():
        index = share[name].index(1.0)
        node = parent
        while node is not None:
            below[node][index] += 1
            node = tree[node][1]
    # the tree builder's dummy loads have no pin below them and go with their driver
    for name in tree:
        node = name
        while node is not None and not sum(below[node]):
            node = tree[node][1]
        counts = below[node] if node is not None else []
        share[name] = [count / sum(counts) for count in counts] if counts else one_unit(TOP)
    for name in others:
        mask, macro = reach[name]
        if any(mask & unit_mask for unit_mask in unit_masks):
            share[name] = shares_of(mask, unit_masks)
        elif macro:
            share[name] = one_unit(TOP)
        elif any(driven[name] & unit_mask for unit_mask in unit_masks):
            share[name] = shares_of(driven[name], unit_masks)
        else:
            share[name] = one_unit(TOP)
    for name, kind in kinds.items():
        if kind == "fill":
            share[name] = one_unit(TOP)

    # power by group and unit
    columns = ["tree", "clock_pins", "register_data", "macros", "logic", "leakage"]
    group_of = {"tree": "tree", "register": "register_data", "macro": "macros"}
    groups = {column: [0.0, 0.0] for column in columns}
    cell_counts = collections.Counter()
    by_unit = [dict.fromkeys(columns, 0.0) for _ in UNITS]
    clock_pin = {}
    for name, (cell, internal, switching, leakage) in instances.items():
        kind = kinds[name]
        parts = []
        if kind == "register":
            clock = split[name][4]
            # Data pin tables hold negative energies, so a register whose data
            # seldom changes can show a clock pin power a little above its
            # internal power.
            if clock < 0 or clock > 1.01 * internal:
                fail(f"the clock pin power of {name} ({clock:.4g} W) is outside its internal power ({internal:.4g} W)")
            clock_pin[name] = clock
            parts.append(("clock_pins", clock, 0.0))
            parts.append(("register_data", internal - clock, switching))
            cell_counts["clock_pins"] += 1
        else:
            parts.append((group_of.get(kind, "logic"), internal, switching))
        parts.append(("leakage", leakage, 0.0))
        if kind != "fill":
            cell_counts[group_of.get(kind, "logic")] += 1
            cell_counts["leakage"] += 1
        for column, first, second in parts:
            groups[column][0] += first
            groups[column][1] += second
            for index, fraction in enumerate(share[name]):
                if fraction:
                    by_unit[index][column] += fraction * (first + second)

    total = sum(sum(pair) for pair in groups.values())
    signoff = figures["power_mw"] / 1e3
    difference = total - signoff
    percent = 100.0 * difference / signoff

    # report
    print(f"power of {options.variant}, generated by {options.command}")
    print(f"sign-off's run: {run}")
    print(agreement)
    print()
    titles = {
        "tree": "clock tree cells",
        "clock_pins": "register clock pins",
        "register_data": "register data",
        "macros": "macros",
        "logic": "combinational logic",
        "leakage": "leakage",
    }
    print(f"{'group':<22} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'total mW':>9}")
    for column in columns:
        internal, switching = groups[column]
        first = "" if column == "leakage" else milliwatts(internal, 12)
        second = "" if column in ("leakage", "clock_pins") else milliwatts(switching, 13)
        print(f"{titles[column]:<22} {cell_counts[column]:>7,} {first:>12} {second:>13} {milliwatts(internal + switching)}")
    print(f"{'total':<22} {cell_counts['leakage']:>7,} {milliwatts(groups_internal(groups), 12)} "
          f"{milliwatts(sum(pair[1] for pair in groups.values()), 13)} {milliwatts(total)}")
    fill = sum(1 for kind in kinds.values() if kind == "fill")
    print(f"({fill:,} fill cells are left out of the counts)")
    print()
    print(f"table total {total * 1e3:.3f} mW, sign-off's power_mw {signoff * 1e3:.3f} mW, "
          f"difference {difference * 1e3:+.3f} mW ({percent:+.3f}%), limit {TOTAL_LIMIT_PCT:g}%")
    checks = [
        ("internal", groups_internal(groups), "internal_power_mw"),
        ("switching", sum(pair[1] for pair in groups.values()), "switching_power_mw"),
        ("leakage", groups["leakage"][0], "leakage_power_mw"),
    ]
    whole = collections.Counter()
    for name, (_, internal, switching, leakage) in instances.items():
        whole[{"tree": "clock", "register": "sequential", "macro": "macro"}.get(kinds[name], "combinational")] += internal + switching + leakage
    print("sign-off's groups, leakage included: " + ", ".join(
        f"{group} {figures[group + '_power_mw']:.3f} against {whole[group] * 1e3:.3f} mW"
        for group in ("clock", "sequential", "macro", "combinational") if group + "_power_mw" in figures))
    print("sign-off's parts: " + ", ".join(
        f"{name} {value * 1e3:.3f} against {figures[key]:.3f} mW" for name, value, key in checks))
    print()

    # units
    print(f"{'unit':<19} {'instances':<31} {'regs':>5} {'tree':>8} {'clk pins':>8} {'reg data':>8} "
          f"{'macros':>8} {'logic':>8} {'leakage':>8} {'total':>8}")
    register_count = collections.Counter(unit.values())
    for index, (module, instance, _) in enumerate(UNITS):
        row = by_unit[index]
        cells = " ".join(f"{round(row[column] * 1e3, 3) + 0.0:8.3f}" for column in columns)
        print(f"{module:<19} {instance:<31} {register_count[index]:>5,} {cells} {sum(row.values()) * 1e3:8.3f}")
    unit_total = sum(sum(row.values()) for row in by_unit)
    print(f"{'sum of units':<19} {'':<31} {len(registers):>5,} "
          + " ".join(f"{sum(row[column] for row in by_unit) * 1e3:8.3f}" for column in columns)
          + f" {unit_total * 1e3:8.3f}")
    if abs(unit_total - total) > 1e-9 * total:
        fail(f"the units add up to {unit_total * 1e3:.4f} mW, not the table's {total * 1e3:.4f} mW")
    print("(mW, each column but clock pins and leakage holding internal and switching power)")
    print(TREE_RULE)
    print(LOGIC_RULE)
    print()

    # clock gating
    print(f"{'unit':<19} {'instances':<31} {'clock':<17} {'ungated':>7} {'uW each':>8} {'gated':>6} {'uW each':>8}  gate cells")
    for index, (module, instance, _) in enumerate(UNITS):
        members = [name for name in registers if unit[name] == index]
        roots = sorted({sinks[name][0] for name in members})
        ungated = [clock_pin[name] for name in members if sinks[name][1] is None]
        gated = [clock_pin[name] for name in members if sinks[name][1] is not None]
        names = sorted({split[sinks[name][1]][0] for name in members if sinks[name][1] is not None})
        count = collections.Counter(sinks[name][1] for name in members if sinks[name][1] is not None)
        print(f"{module:<19} {instance:<31} {', '.join(roots) or '-':<17} {len(ungated):>7,} {mean_uw(ungated):>8} "
              f"{len(gated):>6,} {mean_uw(gated):>8}  {len(count)} {' '.join(names) if names else ''}".rstrip())
    all_ungated = [clock_pin[name] for name in registers if sinks[name][1] is None]
    all_gated = [clock_pin[name] for name in registers if sinks[name][1] is not None]
    print(f"{'all registers':<19} {'':<31} {'':<17} {len(all_ungated):>7,} {mean_uw(all_ungated):>8} "
          f"{len(all_gated):>6,} {mean_uw(all_gated):>8}  {len(gate_mask)}")
    print("(clock pin power per register, uW; gated means behind an sg13g2_slgcp_1 or sg13g2_lgcp_1)")
    if renamed:
        print(f"registers without a hierarchical name: {len(renamed)}, given to "
              + ", ".join(f"{UNITS[unit[name]][1]} ({name})" for name in renamed))

    if abs(percent) > TOTAL_LIMIT_PCT:
        fail(f"the table's total misses sign-off's power_mw by {percent:+.3f}%, over {TOTAL_LIMIT_PCT:g}%")
    print("power_table: PASS")


main()
