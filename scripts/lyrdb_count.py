#!/usr/bin/env python3
"""Count the markers of a KLayout report database by rule.

    python3 scripts/lyrdb_count.py REPORT.lyrdb

Prints one line a rule that has markers and a total, then 'lyrdb_count:
PASS' when the report holds no marker, or 'lyrdb_count: FAIL' when it holds
any, or cannot be read or parsed; it exits 1 then.
"""
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    if len(sys.argv) != 2:
        print("lyrdb_count: FAIL usage: lyrdb_count.py REPORT.lyrdb")
        return 1
    path = sys.argv[1]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"lyrdb_count: FAIL {path} cannot be read: {error}")
        return 1
    if root.tag != "report-database" or root.find("items") is None:
        print(f"lyrdb_count: FAIL {path} is not a report database with an items list")
        return 1
    rules = root.find("categories")
    ruleset = len(rules.findall("category")) if rules is not None else 0
    counts = Counter()
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        counts[category or "(no rule)"] += int(item.findtext("multiplicity") or 1)
    for rule, count in sorted(counts.items()):
        print(f"{rule}: {count}")
    total = sum(counts.values())
    print(f"lyrdb_count: {total} markers in {len(counts)} of {ruleset} rules of {path}")
    if total:
        print("lyrdb_count: FAIL")
        return 1
    print("lyrdb_count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
