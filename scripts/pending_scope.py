#!/usr/bin/env python3
"""Holds each pin row of the pending list to its one pin.

The sign-off's slew, capacitance and fanout items are one per mode and
corner, and each lists every pin over its limit, so a pending row written for
one pin keeps open whatever else is over at that corner. Such a row names its
pin as the first word of its reason. This script reads the sign-off's
report.json and fails when an item under such a row lists any other pin.

    scripts/pending_scope.py build/signoff/duckweed_chip/report.json [--pending signoff/pending]
"""

import argparse
import json
import re
import sys

PIN_ITEMS = ("capacitance/", "slew/", "fanout/")
OVER = re.compile(r"^(\d+) pins over; worst (\S+) ")


def matches(pattern, name):
    """Pending keys use * as their only wildcard, as the sign-off reads them."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def pin_rows(text):
    """(name, item, pin) of each electrical pin row; a row that names no pin is an error."""
    rows = []
    errors = []
    for line in text.splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        name, check, item = (key.split(":", 2) + ["", ""])[:3]
        if check != "electrical" or not item.startswith(PIN_ITEMS):
            continue
        pin = reason.split()[0] if reason.split() else ""
        if "/" not in pin:
            errors.append(f"{key}: the reason does not begin with the pin (INSTANCE/PIN) that the row stands for")
            continue
        rows.append((name, item, pin))
    return rows, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    with open(args.pending) as handle:
        rows, errors = pin_rows(handle.read())
    with open(args.report) as handle:
        report = json.load(handle)

    rows = [row for row in rows if matches(row[0], report["name"])]
    failed = list(errors)
    checked = 0
    if rows:
        electrical = report["checks"].get("electrical")
        if electrical is None:
            failed.append("the report holds no electrical check, so the pin rows cannot be judged")
            electrical = {"items": []}
        for item in electrical["items"]:
            row = next((row for row in rows if matches(row[1], item["name"])), None)
            if row is None or item["status"] == "pass":
                continue
            checked += 1
            found = OVER.match(item["text"])
            if found is None:
                failed.append(f"{item['name']}: unread item text: {item['text']}")
            elif int(found.group(1)) != 1 or found.group(2) != row[2]:
                failed.append(f"{item['name']}: {item['text']} (the row stands for {row[2]} alone)")
            else:
                print(f"ok    {item['name']}: {row[2]} alone")

    for line in failed:
        print(f"FAIL  {line}")
    print(f"PENDING SCOPE {'FAIL' if failed else 'PASS'}: {len(rows)} pin rows, {checked} items under them")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
