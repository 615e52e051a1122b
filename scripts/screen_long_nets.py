#!/usr/bin/env python3
"""Drivers that the ECO's measure would list, read on a global-route database.

Reads a table of flow/report_net_estimate.tcl made with the calibrated layer
RC (flow/layer_rc.tcl) and counts the drivers above the ECO's bars (240 fF,
1.9 ns), and above those bars divided by the extraction's ratio to that
estimate on release-1's 229 listed drivers: 1.07 (median) and 1.25 (90th
percentile). On release-1's routed chip the same driver-pin test on the
extraction gives the first ECO round's 229 drivers exactly; on its global
routes, the ECO's bars give 238, 184 of them among the 229.
"""

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from net_estimate_ratio import read_table  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("table")
    parser.add_argument("--label", default="")
    parser.add_argument("--list", help="drivers above the ECO's bars, to write")
    args = parser.parse_args()
    rows = read_table(args.table)
    result = []
    for ratio, label in ((1.0, "ECO's bars"), (1.07, "bars / 1.07 (median ratio)"), (1.25, "bars / 1.25 (90th percentile)")):
        cap_bar = 240.0 / ratio
        slew_bar = 1.9 / ratio
        over = [r for r in rows.values() if r["wire_cap"] + r["pin_cap"] > cap_bar or r["slew"] > slew_bar]
        by_cap = sum(1 for r in over if r["wire_cap"] + r["pin_cap"] > cap_bar)
        print(f"{args.label} {label:30s} {cap_bar:5.0f} fF {slew_bar:5.2f} ns: {len(over):4d} drivers "
              f"({by_cap} by capacitance)")
        if ratio == 1.0:
            result = over
    if args.list:
        with open(args.list, "w") as f:
            for r in sorted(result, key=lambda r: -(r["wire_cap"] + r["pin_cap"])):
                f.write(f"{r['driver']}\t{r['master']}\t{r['wire_cap'] + r['pin_cap']:.1f}\t{r['slew']:.3f}\t{r['loads']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
