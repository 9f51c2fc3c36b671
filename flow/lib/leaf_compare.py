#!/usr/bin/env python3
"""Compare the core_clk arrivals of two dumps of one clock tree.

Each dump is written by lib/leaf_dump.tcl (one line per register: clock pin,
arrival in ns, clocking net, its driver, x and y in um). The report gives the
spread of each dump, the change of arrival per register, and the leaf nets
whose latest register moved most and which are latest in the second dump.

    python3 lib/leaf_compare.py FIRST.tsv SECOND.tsv [--top N]
"""
import argparse
import statistics
import sys
from collections import defaultdict


def load(path):
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"leaf_compare: FAIL {path}:{number} has {len(fields)} fields, not 6")
            pin, arrival, net, driver, x, y = fields
            try:
                rows[pin] = (float(arrival), net, driver, float(x), float(y))
            except ValueError:
                sys.exit(f"leaf_compare: FAIL {path}:{number} is not a number where one belongs")
    if not rows:
        sys.exit(f"leaf_compare: FAIL {path} holds no register")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()
    first, second = load(args.first), load(args.second)
    common = sorted(set(first) & set(second))
    if not common:
        sys.exit("leaf_compare: FAIL the dumps share no register")
    for name, rows in (("first", first), ("second", second)):
        times = [rows[p][0] for p in common]
        print(f"{name}: {len(rows)} registers, min {min(times):.3f} max {max(times):.3f} "
              f"spread {max(times) - min(times):.3f} ns")
    print(f"common registers {len(common)}, only in first {len(set(first) - set(second))}, "
          f"only in second {len(set(second) - set(first))}")
    moved = sum(1 for p in common if first[p][1] != second[p][1])
    print(f"registers on another net in the second dump: {moved}")
    delta = [second[p][0] - first[p][0] for p in common]
    print(f"arrival change: mean {statistics.mean(delta):+.3f} sd {statistics.pstdev(delta):.3f} "
          f"min {min(delta):+.3f} max {max(delta):+.3f} ns")

    leaves = defaultdict(list)
    for p in common:
        leaves[second[p][1]].append(p)
    table = []
    for net, pins in leaves.items():
        a = max(first[p][0] for p in pins)
        b = max(second[p][0] for p in pins)
        xs = [second[p][3] for p in pins]
        ys = [second[p][4] for p in pins]
        table.append((b - a, net, len(pins), a, b, max(xs) - min(xs) + max(ys) - min(ys)))
    print(f"leaf nets {len(table)}")
    header = f"{'change':>7} {'net':<44} {'regs':>4} {'first':>6} {'second':>6} {'bbox um':>7}"
    print("largest increase of the latest register:")
    print(header)
    for row in sorted(table, reverse=True)[:args.top]:
        print(f"{row[0]:+7.3f} {row[1]:<44} {row[2]:4d} {row[3]:6.3f} {row[4]:6.3f} {row[5]:7.0f}")
    print("latest in the second dump:")
    print(header)
    for row in sorted(table, key=lambda r: -r[4])[:args.top]:
        print(f"{row[0]:+7.3f} {row[1]:<44} {row[2]:4d} {row[3]:6.3f} {row[4]:6.3f} {row[5]:7.0f}")


if __name__ == "__main__":
    main()
