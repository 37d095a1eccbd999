#!/usr/bin/env python3
"""Hold a level's routed layout to zero router markers, wiring faults and antenna
violations, and to non-negative slack, unless signoff/pending lists the item."""
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(re.fullmatch(key.replace("*", ".*"), f"{level}:{check}") or
               key in (f"{level}:{check}", f"{level}:{check}:*") for key in keys)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: flow_gate.py LEVEL BUILD_DIR PENDING")
    level, folder, pending = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
    keys = pending_keys(pending)
    failures = []

    route_log = (folder / "route.log").read_text()
    markers = re.findall(r"Number of violations = (\d+)", route_log)
    if not markers:
        sys.exit(f"FLOW GATE FAIL {level}: no router marker count in route.log")
    if int(markers[-1]) and not listed(keys, level, "routing"):
        failures.append(f"{markers[-1]} router markers")

    final_log = (folder / "final.log").read_text()
    checks = re.search(r"final checks: (\d+) wiring faults, (\d+) antenna violations", final_log)
    if not checks:
        sys.exit(f"FLOW GATE FAIL {level}: no final checks line in final.log")
    if int(checks.group(1)) and not listed(keys, level, "routing"):
        failures.append(f"{checks.group(1)} wiring faults")
    if int(checks.group(2)) and not listed(keys, level, "antenna"):
        failures.append(f"{checks.group(2)} antenna violations")

    timing = (folder / "final_timing.rpt").read_text()
    setup = re.search(r"^worst slack max (-?[\d.]+)", timing, re.M)
    hold = re.search(r"^worst slack min (-?[\d.]+)", timing, re.M)
    if not setup or not hold:
        sys.exit(f"FLOW GATE FAIL {level}: no worst slack in final_timing.rpt")
    for name, found in (("setup", setup), ("hold", hold)):
        if float(found.group(1)) < 0 and not listed(keys, level, "slack"):
            failures.append(f"{name} slack {found.group(1)} ps")

    if failures:
        print(f"FLOW GATE FAIL {level}: " + ", ".join(failures))
        sys.exit(1)
    print(f"FLOW GATE PASS {level}: {markers[-1]} router markers, {checks.group(1)} wiring faults, "
          f"{checks.group(2)} antenna violations, setup {setup.group(1)} ps, hold {hold.group(1)} ps")


if __name__ == "__main__":
    main()
