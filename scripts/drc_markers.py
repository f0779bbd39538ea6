"""Counts the markers of a KLayout report database, one line a rule.

    python3 scripts/drc_markers.py REPORT.lyrdb                  fails on any marker
    python3 scripts/drc_markers.py REPORT.lyrdb --expect FILE    fails unless each rule has the count FILE gives

FILE has a line 'RULE COUNT' for each rule that must have markers; every other rule must have none.
A missing or unreadable report fails, as does a report with no rule in it.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter


def read_report(path):
    root = ET.parse(path).getroot()
    rules = [category.findtext("name", "").strip("'") for category in root.findall("categories/category")]
    counts = Counter()
    first = {}
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in rules:
            raise ValueError(f"a marker names the unknown rule '{rule}'")
        counts[rule] += 1
        value = item.findtext("values/value", "")
        place = re.search(r"\(([-\d.]+),([-\d.]+)", value)
        first.setdefault(rule, f"({place.group(1)}, {place.group(2)})" if place else value[:60])
    return rules, counts, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--expect")
    args = parser.parse_args()
    try:
        rules, counts, first = read_report(args.report)
    except (OSError, ET.ParseError, ValueError) as error:
        print(f"DRC MARKERS FAIL cannot read {args.report}: {error}")
        return 1
    if not rules:
        print(f"DRC MARKERS FAIL {args.report} holds no rule")
        return 1
    expected = Counter()
    if args.expect:
        for line in open(args.expect):
            line = line.split("#")[0].strip()
            if not line:
                continue
            rule, count = line.split()
            if rule not in rules:
                print(f"DRC MARKERS FAIL the expected rule {rule} is not in the report")
                return 1
            expected[rule] = int(count)
    wrong = 0
    for rule in rules:
        found = counts[rule]
        mark = "  <- expected %d" % expected[rule] if args.expect and found != expected[rule] else ""
        print(f"{rule}: {found}" + (f", first at {first[rule]} um" if found else "") + mark)
        wrong += found != expected[rule]
    total = sum(counts.values())
    if wrong:
        what = "differ from the expected counts" if args.expect else "have markers"
        print(f"DRC MARKERS FAIL {wrong} of {len(rules)} rules {what} ({total} markers)")
        return 1
    print(f"DRC MARKERS PASS {len(rules)} rules, {total} markers as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
