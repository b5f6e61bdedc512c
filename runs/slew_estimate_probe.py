"""Abakan-QDE probe: routed slew against the global-route estimate, net by net, at FF.

Reads the reports of runs/slew_estimate_probe.tcl from the folder given and prints, for each
band of gate inputs, the nets with a pin over 180 ps routed, their worst routed slew, and the
ratio of that pin's routed slew to its global-route estimate. A pin that the estimate reads at
100 ps or less is absent from its report and shown as such.
"""

import re
import sys


def slews(path):
    values = {}
    with open(path) as report:
        for line in report:
            found = re.match(r"^(\S+)\s+100\.0\s+([\d.]+)\s", line)
            if found:
                values[found.group(1)] = float(found.group(2))
    if not values:
        sys.exit(f"no pins read from {path}")
    return values


def main(folder):
    estimate = slews(f"{folder}/slew_09_2_groute_FF.rpt")
    bands = [(0, 16), (17, 32), (33, 48), (49, 64), (65, 96), (97, 10000)]
    rows = {band: [] for band in bands}
    with open(f"{folder}/nets_10_final_FF.txt") as table:
        for line in table:
            if line.startswith("#"):
                continue
            name, inputs, driver, pin, routed = line.split()
            inputs, routed = int(inputs), float(routed)
            band = next(band for band in bands if band[0] <= inputs <= band[1])
            rows[band].append((routed, name, inputs, driver, pin, estimate.get(pin)))
    print("inputs    nets  worst routed (ps)  over 250 ps  routed / estimate at the worst pin")
    for band in bands:
        found = sorted(rows[band], reverse=True)
        if not found:
            continue
        ratios = [routed / est for routed, *_, est in found if est]
        unread = sum(1 for *_, est in found if est is None)
        span = f"{min(ratios):.2f} to {max(ratios):.2f}" if ratios else "none read"
        if unread:
            span += f", {unread} at or under 100 ps on the estimate"
        label = f"{band[0]}-{band[1]}" if band[1] < 10000 else f"{band[0]}+"
        print(f"{label:9s} {len(found):4d}  {found[0][0]:8.1f} ({found[0][1]})"
              f"  {sum(1 for row in found if row[0] > 250):5d}        {span}")


if __name__ == "__main__":
    main(sys.argv[1])
