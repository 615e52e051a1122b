#!/usr/bin/env python3
"""Checks TopMetal2 space beside wide lines (the kit's rule TM2.bR) on a GDS.

TM2.bR asks for 5.0 um between TopMetal2 lines where one is wider than
5.0 um and they run side by side for more than 50.0 um. The kit's deck holds
it, but finds no marker on two 10 um lines 4 um apart (case ring_4um), so
the project's deck signoff/decks/topmetal2_space.drc judges it; the sign-off's
DRC check runs the same deck as an own deck. This script runs a deck on a GDS
and reads its report, and builds and checks the case layouts.

    scripts/topmetal2_drc.py GDS --top duckweed_chip --run-dir DIR
    scripts/topmetal2_drc.py --case tests/cases/topmetal2_space.txt --run-dir DIR
        builds the case file's layouts (one GDS per case) and checks each
        against the verdict the file gives it
    --deck kit   runs the kit's TopMetal2 table (run_drc.py --table=topmetal2,
                 recommended rules on) instead of the project's deck

It fails when it cannot judge: a deck missing or failing, no report, a
report without the TM2.bR category, or an unread item. Exit status 0 only
when every layout checked has its expected verdict (a GDS given by path is
expected to be clean).
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

KIT_RULES = ("TM2.a", "TM2.b", "TM2.bR")
OWN_RULES = ("TM2.bR",)
OWN_DECK = Path(__file__).resolve().parent.parent / "signoff/decks/topmetal2_space.drc"
TOPMETAL2 = (134, 0)


def kit_deck():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("topmetal2_drc: PDK_ROOT is not set")
    script = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not script.is_file():
        sys.exit(f"topmetal2_drc: the kit's run_drc.py is missing: {script}")
    return script


def category_names(element, prefix=""):
    """Category names of a report, nested ones as parent.child."""
    names = []
    for cat in element.findall("category"):
        name = cat.findtext("name", "").strip("'")
        names.append(prefix + name)
        sub = cat.find("categories")
        if sub is not None:
            names.extend(category_names(sub, prefix + name + "."))
    return names


def read_report(path):
    """{rule: [marker text]} for every category; raises on anything unread."""
    root = ET.parse(path).getroot()
    cats = root.find("categories")
    if cats is None:
        raise ValueError(f"{path}: no categories")
    markers = {name: [] for name in category_names(cats)}
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    for item in items.findall("item"):
        cat = item.findtext("category", "").strip("'")
        if cat not in markers:
            raise ValueError(f"{path}: item of unknown category {cat!r}")
        values = [v.text or "" for v in item.iter("value")]
        if not values:
            raise ValueError(f"{path}: item of {cat} without a shape")
        markers[cat].append(values[0])
    return markers


def check(gds, top, run_dir, deck):
    """Number of markers of the deck's rules; raises when it cannot judge."""
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in run_dir.glob("*.lyrdb"):
        old.unlink()
    log = run_dir / "drc.log"
    if deck == "kit":
        rules = KIT_RULES
        python = os.environ.get("PYTHON_EXE", sys.executable)
        cmd = [python, str(kit_deck()), f"--path={gds}", "--table=topmetal2",
               f"--topcell={top}", f"--run_dir={run_dir}"]
    else:
        rules = OWN_RULES
        if not OWN_DECK.is_file():
            raise RuntimeError(f"no deck {OWN_DECK}")
        cmd = ["klayout", "-b", "-r", str(OWN_DECK), "-rd", f"input={gds}",
               "-rd", f"top_cell={top}", "-rd", f"report={run_dir / 'topmetal2_space.lyrdb'}"]
    with open(log, "w") as out:
        proc = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT)
    # run_drc.py exits non-zero when it finds markers, so its status alone
    # does not say whether it ran; the report does.
    reports = sorted(run_dir.glob("*.lyrdb"))
    if len(reports) != 1:
        raise RuntimeError(f"{gds}: {len(reports)} reports in {run_dir} (exit {proc.returncode}, log {log})")
    markers = read_report(reports[0])
    missing = [rule for rule in rules if rule not in markers]
    if missing:
        raise RuntimeError(f"{gds}: report has no category {', '.join(missing)} (log {log})")
    total = 0
    for rule in rules:
        count = len(markers[rule])
        total += count
        shown = "; ".join(markers[rule][:5])
        print(f"{rule}: {count} markers" + (f" ({shown})" if count else ""))
    others = sum(len(v) for k, v in markers.items() if k not in rules)
    if others:
        raise RuntimeError(f"{gds}: {others} markers of rules outside {rules}")
    if proc.returncode not in ((0, 1) if deck == "kit" else (0,)):
        raise RuntimeError(f"{gds}: deck exit {proc.returncode} (log {log})")
    return total


def read_cases(path):
    """{case: (expected, [(x0, y0, x1, y1)])} from the case file."""
    cases = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "case" and len(words) == 3 and words[2] in ("clean", "markers"):
            cases[words[1]] = (words[2], [])
        elif words[0] == "box" and len(words) == 6 and words[1] in cases:
            cases[words[1]][1].append(tuple(float(w) for w in words[2:]))
        else:
            raise ValueError(f"{path}:{number}: cannot read {line!r}")
    if not cases:
        raise ValueError(f"{path}: no case")
    return cases


def write_case(boxes, gds):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    layer = layout.layer(*TOPMETAL2)
    for x0, y0, x1, y1 in boxes:
        top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))
    layout.write(str(gds))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", default="duckweed_chip")
    parser.add_argument("--case")
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--deck", choices=("own", "kit"), default="own")
    args = parser.parse_args()
    run_dir = Path(args.run_dir).resolve()
    if bool(args.gds) == bool(args.case):
        sys.exit("topmetal2_drc: give a GDS or --case, not both")
    try:
        if args.gds:
            if not Path(args.gds).is_file():
                raise RuntimeError(f"no GDS {args.gds}")
            total = check(Path(args.gds).resolve(), args.top, run_dir, args.deck)
            print(f"TOPMETAL2 DRC {'PASS' if total == 0 else 'FAIL'}: {total} markers in {args.gds}")
            return 0 if total == 0 else 1
        status = 0
        for name, (expected, boxes) in read_cases(args.case).items():
            gds = run_dir / f"{name}.gds"
            run_dir.mkdir(parents=True, exist_ok=True)
            write_case(boxes, gds)
            print(f"case {name}, expected {expected}")
            total = check(gds.resolve(), "case", run_dir / name, args.deck)
            got = "clean" if total == 0 else "markers"
            print(f"case {name}: {total} markers, {'as expected' if got == expected else 'NOT as expected'}")
            if got != expected:
                status = 1
        print(f"TOPMETAL2 DRC CASES {'PASS' if status == 0 else 'FAIL'}")
        return status
    except (RuntimeError, ValueError, ET.ParseError, OSError) as err:
        print(f"TOPMETAL2 DRC FAIL: cannot judge: {err}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
