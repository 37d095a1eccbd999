#!/usr/bin/env python3
"""Compare the regular nets of two DEFs, connections and wiring, net by net."""
import argparse
import re
import sys


def nets(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"DEF NETS COMPARE FAIL: no NETS section in {path}")
    entries = {}
    for block in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        entries[block.split()[0]] = " ".join(block.split())
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, after = nets(args.before), nets(args.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    for name in changed[:20]:
        state = "added" if name not in before else "removed" if name not in after else "changed"
        print(f"net {name} {state}")
    verdict = "FAIL" if changed else "PASS"
    print(f"DEF NETS COMPARE {verdict}: {len(before)} and {len(after)} nets, {len(changed)} differ")
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
