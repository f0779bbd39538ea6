import argparse
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL {path}: unreadable line: {line.strip()}")
            table[fields[0]] = (float(fields[1]), float(fields[2]))
    if not table:
        sys.exit(f"FAIL {path}: no clock pins")
    return table


parser = argparse.ArgumentParser(description="Clock latency of new sinks and its change at existing ones")
parser.add_argument("before")
parser.add_argument("after")
arguments = parser.parse_args()
before = read(arguments.before)
after = read(arguments.after)

missing = sorted(set(before) - set(after))
if missing:
    sys.exit(f"FAIL {len(missing)} clock pins of the start are gone, first {missing[0]}")
added = sorted(set(after) - set(before))
print(f"clock pins: {len(before)} before, {len(after)} after, {len(added)} new")
for corner, index in (("SS late", 0), ("FF early", 1)):
    if added:
        values = [after[pin][index] for pin in added]
        print(f"new sinks at {corner}: {min(values):.2f} to {max(values):.2f} ps")
    changes = sorted(((after[pin][index] - before[pin][index], pin) for pin in before), key=lambda item: abs(item[0]))
    change, pin = changes[-1]
    print(f"largest change of an existing sink at {corner}: {change:+.2f} ps at {pin}")
