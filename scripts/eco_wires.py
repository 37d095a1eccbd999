#!/usr/bin/env python3
"""Compare the regular nets of two DEFs around an ECO: nets off the list must keep their
connections and wiring, and the listed nets may only be wired on the given metal layers."""
import argparse
import re
import sys


def nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"ECO WIRES ERROR: {error}")
    section = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"ECO WIRES ERROR: no NETS section in {path}")
    entries = {}
    for block in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        entries[block.split()[0].replace("\\", "")] = " ".join(block.split())
    return entries


def layers(entry):
    return set(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", required=True, help="file of the nets that the ECO rewires")
    parser.add_argument("--layers", nargs="+", required=True, help="layers the rewired nets may use")
    args = parser.parse_args()
    before, after = nets(args.before), nets(args.after)
    try:
        listed = set(open(args.nets).read().split())
    except OSError as error:
        sys.exit(f"ECO WIRES ERROR: {error}")
    if not listed:
        sys.exit(f"ECO WIRES ERROR: no net in {args.nets}")
    failures = 0
    for name in sorted(set(before) | set(after)):
        if name in listed:
            continue
        if before.get(name) != after.get(name):
            state = "added" if name not in before else "removed" if name not in after else "changed"
            print(f"net {name} {state}, and the ECO does not list it")
            failures += 1
    allowed = set(args.layers)
    left_upper = []
    for name in sorted(listed):
        if name not in after:
            print(f"net {name} is listed and missing")
            failures += 1
            continue
        used = layers(after[name])
        if not used:
            print(f"net {name} has no wire")
            failures += 1
        elif not used <= allowed:
            print(f"net {name} is wired on {' '.join(sorted(used - allowed))}")
            failures += 1
        old = layers(before.get(name, "")) - allowed
        if old:
            left_upper.append(f"{name} ({' '.join(sorted(old))})")
    if left_upper:
        print(f"wires removed above the ECO's layers: {', '.join(left_upper)}")
    verdict = "FAIL" if failures else "PASS"
    print(f"ECO WIRES {verdict}: {len(before)} and {len(after)} nets, {len(listed)} listed, "
          f"{failures} faults, {len(left_upper)} listed nets lost wires on other layers")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
